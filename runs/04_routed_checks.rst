Run 04: the project's own checks on the routed design
=====================================================

``make check-all`` ran on the routed database of run 03 (commit ``b6c58fe``, the floorplan check's edge tolerance from commit ``6344e3b`` aside). Each check reads the routed DEF, the netlist written from it, or the flow's SPEF.

=================== ======== ==============================================================================
check               result   figure
=================== ======== ==============================================================================
floorplan           pass     aspect 1.500, 62.8% at floorplan, 16 macros R0 or MY, channels 16 um, pins by edge
scan                pass     12,603 flip-flops in 16 chains of 787 to 788, every clock gate's SE on scan_enable
scan shift          pass     3,200 shift cycles through every chain of the routed netlist
four-state reset    pass     RTL and synthesized netlist, resets of 1 and 6 cycles, no control output unknown
SLVT share          pass     15.7% of 63,896 logic cells (12.9% of their area), limit 25%
recursion slack     pass     +25.3 ps at SS with extracted parasitics, 468 registers to 380 endpoints, limit 15 ps
=================== ======== ==============================================================================

The floorplan check first failed on this layout: the clock tree stage had moved the four symbol codebooks 0.024 um up from the core's south edge, so that their M4 pins sit on tracks, and the check compared the edge exactly. It now allows a macro 0.1 um off its edge. A broken copy with a codebook moved by 1 um still fails it.
