Run 08: the ECO of release 1.1, recorded
========================================

Run 08 is a clean clone of commit ``b29f84a`` built into an empty folder: the release 1.0 layout from the frozen files, the patched copy, the new synthesis, the ECO stage, its GDS and the views, in 8 minutes and 22 seconds, then ``make record``, which renewed runs/signoff.csv with the rows of ``smd_slice-eco``. The verdict is ``SIGNOFF PASS smd_slice-eco: 30 passed; not applicable: antenna, levels, faults, record``, with ``frozen`` and ``rebuilt`` among the checks passed. The figures are those of run 09 (runs/09_release_1_1.rst), which built the same layout.

The own checks then ran on the ECO's layout, and one failed. The scan shift simulation could not be built::

    build/checks/netlists/build_eco_layout_smd_slice.v:87067: error: no module, interface, program or primitive is named DECAPx2b_ASAP7_75t_L
    scan_shift: FAIL

The ECO takes the fill out and puts it back, and in five of the new gaps the fill placement chose DECAPx2b, a decap cell that the release 1.0 layout does not hold and for which the kit has no simulation model. The checks' netlist (checks/write_netlist.tcl) now leaves out fill, decap, tap and end cells, as the flow's netlist for equivalence already did. The scan and scan shift checks then passed on the same build::

    scan check: PASS (12603 flops in 16 chains of 787 to 788, 247 clock gates and every flop with SE on scan_enable, 5 chains inverting, 47 spare flops and 47 spare clock gates tied off the chains)
    scan shift check: PASS (16 chains of 788 flops at most, 3200 shifts)

Every other own check passed on run 08: floorplan, scan, four-state reset on the patched RTL and the new synthesis after resets of one and six cycles, SLVT share, recursion slack and the views readback. The fix and the new record are commit ``7326ec6``, which run 09 built.
