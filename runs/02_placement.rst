Run 02: trial placement
=======================

The first placements of the full design (``make place``) decided three things.

Codeword bus repeaters
----------------------

Timing-driven placement put about three repeaters on each bit of the codeword bus between the two pass-through stages. The plan rules them out, because each repeater takes via stacks through the SRAM pins' M4 and M5 tracks. Each bit now leaves stage 1 through one INVx8 that is kept as placed, and both stages are held in their 6 um edge columns by regions. The placed report still shows 512 slew violations on these nets (333 ps against 320 ps), computed with the average wire RC. With M6's RC the same nets give 48 ps of delay and 163 ps of slew.

Repair after placement
----------------------

Without timing repair after global placement, the demapper's metric sum missed by 87 ps. The path runs from ``cfg_prior`` in config_ctrl across the die through about 150 ps of fan-out tree, the prior select and a ripple-carry add. ``repair_timing`` after placement rebuilt 1,117 cones and closed it. A 5% derate in synthesis instead gave no better slack and was dropped.

Result
------

========================== =====================================
item                       placed (ideal clocks, estimated wires)
========================== =====================================
die                        232.47 x 154.98 um, aspect 1.500
utilization                63.1% at floorplan, 65.3% placed
logic cells                51,033
taps                       9,696
SLVT share                 18.5%
worst setup slack at SS    +30.9 ps, TNS 0
recursion setup slack      +54.3 ps
engine channels filled     41% to 48%
scan                       16 chains of 787 to 788 flops
========================== =====================================

The worst paths are now the demapper's square stage (a chain of 12 full adders). The recursion slack moved between 11.9 and 54.9 ps over placements of the same netlist, so only the routed figure is held to the 15 ps target.
