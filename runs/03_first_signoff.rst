Run 03: first whole sign-off
============================

The first routed database (clock tree, global and detailed routing, fill, GDS) went through a whole run of the sign-off command. The flow's outputs were copied to a snapshot folder first, so that the run read one consistent set (``signoff run signoff/smd_slice.toml -D flow=build/snap1``). The RTL was that of commit ``ca6a2dc``.

Twenty-five checks passed, among them bench, coverage (100% of lines, 99.6% of branches), mutants, gatesim, equiv, rtl, structure, crossings, slack in both modes at SS, TT and FF, clocks, sdc, routing (no router violation), lvs and goals. Four failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst u_pass_through.g_slice[1].east_stage[24]$_DFF_P_/D 0.4014 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 112 of 'Max. vertical width of M6 : 640nm' at (219.78, 48.28) in smd_slice ... and 109 more
         fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (25.57, 58.30) ... and 15 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.2586 % (at most 3), 36.8 mV at _076733_ (6.696, 69.93)
         fail drop/VSS: 6.171 % (at most 3), 43.2 mV at input5287 (141.075, 153.36)
   ERROR record       runs/signoff.csv has no row for smd_slice

======================== ==========
figure                   run 03
======================== ==========
setup slack at SS        +26.5 ps
hold slack at FF         +5.3 ps
clock skew               29.7 ps
clock latency at SS      327 ps
placed cells             63,896
synthesized cells        46,562
power                    94.4 mW, of which SRAMs 63.0 mW
IR drop                  VDD 5.26%, VSS 6.17%
DRC markers judged       130
======================== ==========

Diagnosis
---------

Slew. The 61 pins are the second pass-through stage's data inputs at the far end of the 220 um M6 run. Each bit has one inverter at stage 1 and no repeater, and the wire's resistance sets the slew at the far end.

DRC. The M6 markers lie on the power grid's M6 stitching straps, which are wider than the 640 nm that the deck allows for M6. The V7 markers lie where the grid's via stacks from M6 to M8 land on M7 without enough enclosure.

IR drop. The drop map (worst point of each 20 um tile, from the sign-off run's voltage files) shows two hot areas. VSS drops 25 to 43 mV all along the 10 um north band, and VDD drops 30 to 37 mV in the west pass-through column. The SRAM pairs and lane columns stay under 22 mV. Both hot areas lie outside the M5 and M6 stitching straps, so their rails reach the mesh only through distant straps. The SRAM views give 3.9 mW a macro, so the SRAM share of the drop is an estimate.
