Run 19: release 2.0 as a top would take it
===========================================

Run 19 reads release 2.0's layout (commit ``9b7f4a2``, eco/start.sha256 ``1bff2f11...``) on a working checkout: timing models at TT, two slices side by side, four more draws of the sign-off deck, a scratch metal-only change on the recursion, and the cause of engine 1's short decision half. Only the checks and scripts that it needed were added; the layout is not changed here.

Timing models at TT
-------------------

The TT models of modes func and shift, each written in a session of one corner, read back within 0.29 ps of the block's own timing in mode func. Mode shift missed at TT on the same port and for the same cause as at SS, ``dsp_symbol_ready``'s input hold 5.22 ps pessimistic (SS 7.14 ps, FF 4.03 ps, bound 5 ps).

Two slices side by side
-----------------------

The abutment check (smd_slice project checks, section Abutment) failed on release 2.0 at one point only, the M9 straps' pitch::

    M9 straps at the seam: VDD 224.000, VSS 229.400, VSS 235.880, VDD 241.280 um, seam gap 6.480 um
    FAIL abstract: M9 strap pitch breaks across the seam, gap 6.480 um and VSS twice between VSS at 229.400 and VSS at 235.880
    check: FAIL

The straps repeat every 10.8 um, and the slice is 21.6 pitches wide, so the next slice's first VSS strap stands 6.48 um after the last one of its west neighbour, where a VDD strap would be due. The 513 codeword pins met their twins on M6 over the same heights, the 56 supply ends on M8 met the same net, no other pin or cover reached the seam, no two shapes of different nets came within a layer's largest spacing across the seam (7,613 pairs within reach), and the 568 rows that reach each edge continue on the site grid with a gap of 40 sites. Release 2.1 puts the straps every 11.664 um (run 20).

The seam's timing by the models and flat agreed within 0.18 ps for hold and 0.43 ps for setup over the 513 bits. With the east slice's clock later than the west one's, hold reaches zero at 64.0 ps flat (63.9 ps by the models), on ``g_slice[5].west_stage[52]``. The integration notes had given 19.9 ps, the input hold slack of the ``pass_west`` ports against the mean register arrival with an input delay of 0; the west slice's data leaves about 43 ps later than that mean at FF (clock to output 27.4 ps, an inverter and the output buffer), which makes up the difference. Counted from the ``clk`` pins, as a top with no registers of its own must count (design review H3), the bound is the seam's own. The check also failed, as it must, with the bound stated as 65.0 ps (hold -0.98 ps flat) and as 5.0 ps (hold 59.0 ps where it should reach zero), and on a copy moved by one M6 track (64 nm), by half a site and on a copy of the LEF with one ``pass_east`` pin moved by one track.

DRC draws
---------

``--seed 1`` and ``--seed 2`` on release 2.0's GDS, each with its own ``--out``, passed with no judged marker (511 and 517 s). Once release 2.1 was laid out, the draws went on its GDS instead (run 20).

Engine 1's decision half
------------------------

At 666 ps engine 1 kept 17.2 ps on its decision half (the own check) where the other engines kept 61.8 ps or more. Its worst path ends on the table's address, and two delay cells stand ahead of the pin::

    349.2 ^ g_shell[1].u_shell_engine.operand_difference[80]$_DFF_P_/CLK
    775.3 ^ _051452_/Y (AO21x2_ASAP7_75t_L)
    810.3 ^ hold19971/Y (HB1xp67_ASAP7_75t_L)
    871.5 ^ hold19042/Y (HB1xp67_ASAP7_75t_L)
    872.0 ^ g_shell[1].u_shell_engine.u_table.u_macro/addr_in[1] (fakeram_256x128)
    964.3   clock network delay (propagated)
     25.5   slack (MET)

Seven of engine 1's eight address bits carried two to four such cells (18 in all), against one cell on each of two bits in engine 0, one in engine 2 and none in engine 3. All but one came from the route stage. Repeating the route stage in a scratch session with the address timed at each step gave, at FF on global routes:

=============================== ================= ================= =================
engine 1, address bits 0 to 4   before repair     after setup       after hold
=============================== ================= ================= =================
hold slack at FF                6.3 to 18.3 ps    6.3 to 18.3 ps    48.1 to 53.1 ps
setup slack at SS, bit 1        101.1 ps          82.0 ps           27.7 ps
=============================== ================= ================= =================

The hold repair found 7 ends that missed its 5 ps margin and added about 1,240 delay cells, since it also pads ends that meet the margin narrowly. Engine 1's address bits met it by 6 to 18 ps, the least of the four engines, because its decision logic stands beside its own table's address pins, where engines 0, 2 and 3 drive theirs over 33 to 110 um, and its table's clock came 9 ps later at FF than engine 2's. After detailed routing the padded bits keep 53 to 70 ps of hold slack where 5 ps were asked, and about 55 ps of setup slack went into it. The cause lies in the route stage's hold repair, not in the placement or clock tree scripts, so no script was changed for it (tools/README.rst, section Layout, names the layout tool's setting). Release 2.1's layout, laid out again for its grid, has no delay cell on engine 1's address bits 1 to 3, and its decision half keeps 54.4 ps or more at 666 ps in every engine, but the padding that cost release 2.0 its margin is still the route stage's behaviour.

ECO room on the recursion
-------------------------

The metal-only stage ran once on release 2.0's DEF with a scratch change that keeps the function, and the result was dropped:

- a spare BUFx4 (``spare_30_buf``, 10.3 um from the AO21 that drives the address) in series on engine 1's table address bit 1, the decision half with the least slack;
- a spare clock gate (``spare_30_icg``, 8.7 um from its leaf) put into use beside ``g_inverse[2].u_inverse_engine.u_rings_gate``, on the same clock, enable and test enable, driving one of that gate's two leaf buffers with 16 ``rings_q`` registers.

Eight nets were routed again and two added, with no DRC marker and every other cell where it stood. The recursion's three paths after the change, by the own check on the changed layout's parasitics:

============================== ============= ============= ============= =============
path                           709 ps before 709 ps after  666 ps before 666 ps after
============================== ============= ============= ============= =============
read half                      73.6 ps       73.6 ps       30.6 ps       30.6 ps
decision half (engine 1)       60.2 ps       40.9 ps       17.2 ps       -2.1 ps
dispatch path                  79.7 ps       79.7 ps       36.7 ps       36.7 ps
============================== ============= ============= ============= =============

The buffer and its 10 um of wire added 19.3 ps, more than the 15 ps that the recursion keeps after routing, so at 666 ps the change fails setup by 2.1 ps and the own check fails; at 709 ps it keeps 40.9 ps. A gate on the decision half of release 2.0 therefore had room at 1.41 GHz only, and only with the 17.2 ps that the padding left. The clock gate's 16 registers were clocked 7.6 ps earlier at SS and 1.6 ps at FF than before, and kept 146 ps of setup and 17 ps of hold slack. The change script was::

    set table [cell "g_shell\\\[1\\\].u_shell_engine.u_table.u_macro"]
    set net [pin_net $table {addr_in[1]}]
    while {[regexp {^(HB|BUF)} [[[driver_of $net] getMaster] getName]]} {
      set net [pin_net [driver_of $net] A]
    }
    take_spares address buf [center [driver_of $net]]
    set buffered [new_net scratch_address_1]
    ...    (every load of the net moved to scratch_address_1)
    attach [dict get $spare buf] A $net
    attach [dict get $spare buf] Y $buffered
    ...    (the clock gate nearest to a free spare ICG with two leaf buffers or more)
    take_spares "clock gate" icg [center $best_leaf]
    foreach pin {CLK ENA SE} { attach $icg $pin [pin_net $best $pin] }
    attach $icg GCLK [new_net scratch_gated_clock]
    attach $best_leaf A $gated

Not done
--------

The scratch change was not run on release 2.1's layout. Engine 1's padding was measured on a scratch repeat of the route stage, whose repair differed slightly from the flow's own run (1,215 against 1,238 delay cells).
