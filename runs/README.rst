Runs
====

Each row is one run of the flow at full size. Slack is at SS (setup) and FF (hold) in ps, area is the standard-cell area in um2 without macros, and the record names the file that explains what the run decided.

===== ======= ========= ========= ========= ======== ========= ======= ======== ===================
run   commit  stage     WNS       TNS       hold WNS overflow  DRC     area     record
===== ======= ========= ========= ========= ======== ========= ======= ======== ===================
01    b6faf4b synthesis -333.6    n/a       n/a      n/a       n/a     6,910    01_size.rst
02    bb092ab placement +30.9     0         n/a      n/a       n/a     8,926    02_placement.rst
03    b6c58fe routed    +26.5     0         +5.3     0         130     9,742    03_first_signoff.rst
04    b6c58fe routed    +25.3     0         n/a      n/a       n/a     9,742    04_routed_checks.rst
05    a916c36 sign-off  +23.2     0         +5.0     0         0       9,785    05_signoff_pass.rst
06    8e11134 sign-off  +19.9     0         +7.1     0         0       9,521    06_closure.rst
07    adc3f55 release   +29.0     0         +6.8     0         0       9,517    07_release.rst
08    b29f84a ECO       +25.0     0         +6.8     0         0       9,575    08_eco_record.rst
09    7326ec6 release   +25.0     0         +6.8     0         0       9,575    09_release_1_1.rst
10    59e26a3 routed    +17.7     0         +4.6     0         n/a     n/a      10_power_recovery.rst
11    0599e15 release   +22.4     0         +5.9     0         0       9,382    11_release_1_2.rst
12    e8623fc ECO       +19.4     0         +6.2     0         0       9,382    12_metal_eco.rst
13    910ef2f release   +22.4     0         +5.8     0         0       9,382    13_release_1_3.rst
14    647f222 sign-off  +10.1     0         +6.5     0         0       9,297    14_full_rate_grid.rst
15    e784e58 release   +10.1     0         +6.5     0         0       9,297    15_release_1_4.rst
16    e784e58 routed    -36.3     -14,732   +6.5     0         0       9,297    16_grade_cause.rst
17    00777d8 routed    +8.9      0         +6.9     0         0       9,532    17_grade_closure.rst
18    9b7f4a2 release   +5.8      0         +6.7     0         0       9,532    18_release_2_0.rst
19    9b7f4a2 ECO       -2.1      n/a       n/a      0         0       9,532    19_handoff_2_0.rst
20    9f4d484 release   +8.2      0         +6.0     0         0       9,507    20_release_2_1.rst
21    a997a01 routed    +10.1     0         +6.0     0         0       9,650    21_reserved_frames.rst
22    0398856 release   +11.0     0         +4.2     0         0       9,650    22_release_2_2.rst
===== ======= ========= ========= ========= ======== ========= ======= ======== ===================

The synthesis slack of run 01 is the synthesis tool's own estimate with ideal clocks and wires by fan-out, before any repair. Placement slack uses ideal clocks and wires estimated from placement. Run 03's figures are the sign-off command's, with extracted parasitics, and its DRC count is the markers that the kit's deck judges (the router itself left none). Run 04's WNS is the shell recursion alone.

The pictures placed.png and routed.png are the flow's own pictures, reduced as ``make pictures`` does. metal_eco.png, made the same way on release 1.3's build, shows the nets that run 13's metal-only ECO added or routed again. drop_1_3.png and drop_1_4.png are the drop maps at full rate of releases 1.3 and 1.4, VDD left and VSS right, drawn by ``make ir-report`` and reduced. runs/signoff.csv is written by the sign-off command's ``--record`` run on the build of the release commit, before the release run, which compares its figures with it; since release 2.0 it holds the rows of both grades. Runs 06 to 09, 11, 13 and 15 are clean clones built into empty folders. Run 07 is the release run of release 1.0, run 09 that of release 1.1, run 11 that of release 1.2, run 13 that of release 1.3 and run 15 that of release 1.4, each at the release bar. For run 13 the ``--record`` run came after the release run, on the same build, so the release run compared its figures with release 1.2's rows. Runs 08 and 09 start from the release 1.0 layout and run the functional ECO on it. Run 10 is the power breakdown of run 09 and two trial layouts of release 1.2's measures, judged by the sign-off command's power and slack checks alone; its row gives trial B, whose measures run 11 keeps with release 1.1's pins. runs/port_moves_1_1_to_1_2.tsv, port_moves_1_2_to_1_3.tsv and port_moves_1_3_to_1_4.tsv, written by flow/port_moves.py, list the port figures of mode func that moved by more than 2 ps from one release to the next. Run 12 is the development of release 1.3's metal-only ECO on a working checkout; its slack is the flow's own. Run 14 is the development of release 1.4's grid on a working checkout, and its row is the ``--record`` run on its second layout. Run 15 is that layout with one codeword half routed again by the eco stage. Runs 16 to 18 are release 2.0, whose layout is closed at 666 ps and signed off at 709 and 666 ps; their slack is at 666 ps. Run 16 times release 1.4's layout at 666 ps for the cause (its row is OpenSTA's in the flow's session on a rebuild of ``e784e58``), run 17 is the development on a working checkout, its row the flow's own figures of the release layout, and run 18 the release run of release 2.0, with sign-off's figures at 666 ps (at 709 ps the setup slack is +48.8 ps). runs/port_moves_1_4_to_2_0.tsv lists the port figures that moved from release 1.4 to 2.0. Run 19 reads release 2.0's layout as a top would take it, and its row is the scratch metal-only change on the recursion at 666 ps: the own check's decision half on engine 1, with the router's markers of the incremental route. Run 20 is the release run of release 2.1, with sign-off's figures at 666 ps (at 709 ps the setup slack is +51.2 ps); runs/port_moves_2_0_to_2_1.tsv lists the port figures that moved from release 2.0 to 2.1, and runs/drc_windows_2_1.txt, written by flow/drc_windows.py, maps the windows that five draws of the sign-off deck checked on its GDS. Run 21 is the development of release 2.2 on a working checkout, its row the flow's own figures at 666 ps; it also rebuilt release 2.1 from its commit in a second folder for the comparison. Run 22 is the release run of release 2.2, with sign-off's figures at 666 ps (at 709 ps the setup slack is +54.0 ps); runs/port_moves_2_1_to_2_2.tsv lists the port figures that moved from release 2.1 to 2.2, at SS, TT and FF. runs/drc_windows_2_2.txt maps the windows that five draws of the sign-off deck checked on its GDS, run after the release on the release run's build. The pictures placed.png and routed.png are those of release 2.2's layout, drawn from the working checkout's build.
