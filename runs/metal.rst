Metal-only ECO: trials and release 1.5.1
========================================

Revision 3 of the register map (STATUS bit 5 TRIGGER_MISSED, ID 0x5750_4503)
is made in metal alone on release 1.5's spare layout (doc/plan.rst,
Metal-only ECO). Its patches, model, bench and sign-off configuration exist
(eco/revision3/, signoff/wpe_metal.toml), and the revision 3 bench passes on
its RTL, fails on revision 2's and catches nine mutations (``make
eco3-bench``). This record keeps the trials of the patch (m0, m1) and of the
metal stage (m2, m3).

Trial m0
--------

``make metal-patch`` synthesizes the revision 3 copy with every combinational
cell but the spare groups' eight kinds on the dont-use list, then compares it by
function with revision 2's netlist against the output pins of the spare layout
(scripts/eco_patch.py, 131,072 patterns), as release 1.4's ECO did. It finds the
four changed register inputs of the plan and the two new registers::

    changed sinks      4
      u_fill_parser.rb_data_q[0]$_DFFE_PP_/D
      u_fill_parser.rb_data_q[5]$_DFFE_PP_/D
      u_fill_parser.status_clear[2]$_SDFF_PP0_/D
      u_output_stage.trigger_missed$_DFFE_PP_/D
    added registers    2
    copied cells       92

The 92 cells are 27 nand2, 27 nor2, 26 inv, 5 a21oi, 3 o21ai, 2 mux2 and 2
buf_4. The two readback data bits take 56 and 54 of them (most shared), the
clear register 18 and the flag 9. The copy runs down to the first nets that
the layout already has, and a netlist mapped into eight cell kinds shares
almost none of the readback multiplexer's inner nets with the released one, so
the cones reach back to the registers. Within 300 um of the readback data
registers the spare table has 14 nand2, 14 nor2 and 14 inv, and 28 of each
within 600 um, beyond the small gates' reach. The same comparison against the
normally synthesized revision 3 netlist copies 41 cells of 24 kinds, among them
a221o, a221oi, a2bb2o, o2bb2ai, and3b and nor3b, which the groups do not hold.

A search for a smaller form of the two readback terms was also run by hand on
the simulated vectors: the new input of each register is the old input with
more ones, so it was tried as the old input ORed with one standing net, and
with the AND of a standing net and one of the 49 nets that the full-library
patch reads (or the new flag). Neither found a match, so the readback
multiplexer's selects for address 2 and 3 do not stand in the layout as nets of
their own.

Trial m1: a patch by hand
-------------------------

m1 builds the four inputs from the registers' old inputs and from registers
and nets that the spare layout has, in the spare cells' kinds alone, and
checks each against the revision 3 netlist on the same 131,072 patterns, with
the old inputs and the standing nets simulated from c2's routed netlist
(6_final.v). The check was a scratch script beside the build, not a committed
one; all four inputs came out equal. The term that the readback bits gain is
the readback state machine's load of a register value, found by dropping
literals one at a time while the vectors stay equal: none of its 14 literals
can go.

.. list-table::
   :header-rows: 1

   * - input
     - function
     - cells
   * - shared term C
     - rst_smp low, readback_request, readback_space 0, readback_state 0 (idle),
       readback_address[7:2] 0
     - 7 nor2, 4 nand2 (C inverted at the last nand2)
   * - rb_data_q[0]/D
     - old input OR (C and readback_address[1:0] = 3)
     - nand2, two nor2, inv
   * - rb_data_q[5]/D
     - old input OR (C and readback_address[1:0] = 2 and trigger_missed)
     - three nand2, nor2, two inv
   * - status_clear[2]/D
     - nor2(nand2(_42721_/Y, word_data[5]), eco_cell_11/Y), as release 1.4's
       bit 4 with word bit 5
     - nand2, nor2
   * - trigger_missed/D
     - nor2(a21oi(trigger_missed, not status_clear[2], set), _32184_/Y) with
       set = nor2(nand2(trigger, playing), wait_trigger)
     - nand2, two nor2, inv, a21oi

That is 23 cells in the west (9 nand2, 11 nor2, 3 inv), within the fill
parser's seven groups (14 of each), and 5 in the east, exactly one group's
worth of the output stage's anchored group beside the flags. Three nets cross
the die: playing and status_clear[2] to the flag and the flag back to
rb_data_q[5]'s term, about 15 station buffers. Two spare flops take the new
registers.

Trials m2 and m3: the metal stage
---------------------------------

``make metal-layout`` maps m1's patch (eco/revision3/metal_patch.tcl) onto
free spares of c2 (flow/metal_eco.tcl): each new register takes the free spare
flop nearest its named neighbour and the clock leaf, scan enable and chain
place of the nearest standing scan flop on an ungated leaf; each gate takes the
free spare of its kind nearest the instance that the patch names; a load
beyond its driver's reach is served through free buf_4 spares; the four
standing pins move; the changed nets are routed incrementally; and
flow/metal_report.tcl times the result in a session of its own. No cell is
added, removed, resized or moved, and the fill stays as it was.

m2 was the first layout from it. Its full sign-off in the working tree
(``signoff run signoff/wpe_metal.toml``) passed 27 checks, equivalence with the
revision 3 netlist, DRC, LVS, grid, IR and antennas among them, and failed on
five:

    fail base_layers: 9 changes: FILLER_264_1864 (sky130_fd_sc_hd__fill_4 gone ...), ANTENNA_81 (sky130_fd_sc_hd__diode_2 new ...)
    fail slew/func/tt_025C_1v80: 153.42 ps (at most 150), spare_fill_parser_5_sdfxtp_1_0/CLK; 11 of 13605 pins over
    fail slew/func/ss_100C_1v60: 2 pins over; worst spare_clock_hub_0_nor2_1_0/Y 1.511 ns (at most 1.479)
    fail nets_rerouted: 435 (at most 150)

The record check failed too, since runs/signoff.csv holds no rows of this
configuration yet. The incremental global route had put two antenna diodes into fill sites on its
own, which a metal-only change may not do; the stage now takes such diodes
out, puts the fill back and gives the net the nearest free spare diode (m3 did
not need one, so that branch has not yet run). The first new register took
the leaf of its named neighbour, status_clear[1], which already carries
release 1.4's two registers, and its clock slew at typical rose over 150 ps;
each new register now takes the ungated leaf nearest its spare flop
(clock_tree_smp_leaf2794 at 8 um, as the spare table gives). A spare nor2
drove a first buffer 177 um away; such a load is now taken directly when no
free buffer stands within half the way.

m3 is the layout after those fixes. ``signoff run signoff/wpe_metal.toml
--only structure,equiv,frozen,goals,antenna,electrical,slack,clocks``::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  frozen       9 of 9 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 251 s
    FAIL  electrical   15 of 19 items passed, 278 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst spare_fill_parser_2_buf_4_0/A 1.53 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fill_parser.readback_address[0]$_DFFE_PP_/Q 109.5 fF (at most 107.1)
    PASS  slack        39 of 39 items passed, 280 s
    PASS  clocks       16 of 16 items passed, 423 s
    FAIL  goals        4 of 8 items passed, 0 s
            fail nets_rerouted: 370 (at most 150)

.. list-table::
   :header-rows: 1

   * - figure
     - c2 (w16)
     - m3
   * - setup, func and shift, ss (ns)
     - +0.585, +4.374
     - +0.337, +4.335
   * - hold, func and shift, ff (ns)
     - +0.094, +0.094
     - +0.095, +0.095
   * - cells added, removed, resized, moved
     - (819, 0, 0, 0 against n2)
     - 0, 0, 0, 0
   * - base layers, via4 and met5
     -
     - unchanged (frozen passes)
   * - spares used
     -
     - 62: 10 nand2, 13 nor2, 4 inv, 1 a21oi, 2 sdfxtp, 32 buf_4
   * - nets rerouted
     -
     - 370 (bound 150, missed)
   * - slew and capacitance
     - met
     - 8 pins up to 0.03 ns over, one register output 2.4 fF over

The patch's logic fits the spares within reach (28 gates and 2 flops in the
fill parser's, link table's, sequencer's, clock hub's and output stage's
groups), and so does its timing. What the spare plan lacked is drive at the
standing registers: the readback address, state and space registers and
playing are loaded close to their limits in c2, so every new load on them
needs a buffer beside them, and with 14 such nets and three crossings the
patch took 32 buffers, more than the groups near the fill parser hold. The
nearest free ones then stood 100 to 200 um away, and the lines to them are what
breaks the slew and capacitance limits by a few percent. The same buffers are
why the router rerouted 370 nets against the plan's 150.

Not run on m3: the whole sign-off (DRC, LVS, grid, power and IR ran on m2
only), the spare table check (which would still judge the used spares against
their tie nets, review finding M4), the stage's own comparison of the
connectivity with c2 that the plan describes (the frozen check compared the
base layers and equivalence the function instead), and the own checks but the
clock report, scan shift, four-state reset, trigger latency and utilization.
Those passed on m3 (``make metal-checks`` with that list): the scan shift with
chains 0 and 3 one flop longer (1,702 and 1,701), the trigger latency of 4
cycles on every clk_q phase on the revision 3 RTL and on m3's routed netlist,
and the clock report with insertion at ss of 3.874, 3.911 and 3.847 ns and
skew within of 0.512, 0.552 and 0.586 ns (clk_smp, clk_h, clk_q), the two used
spare flops counted as sinks and the other 48 left out.

Trial m4: decoded nets and a held route
---------------------------------------

m3 showed where the patch spent its buffers: every literal came from a
register output, each needing a buffer beside it. A search over the simulated
vectors of every net in c2's netlist (a scratch script beside the build, as
for m1) found that the readback multiplexer already decodes what the patch
rebuilt from 14 literals. Release 1.5 has the load of address 3 (idle,
request, address 3) on _29322_/Y, the load of address 2 on _29287_/X, and a
buffered copy of wait_trigger (rebuffer1432/Y) and the output stage's reset
(_32184_/Y) in the west band. The patch was rewritten on these nets
(eco/revision3/metal_patch.tcl), and all four new register inputs were again
equal to the revision 3 netlist on 131,072 patterns, with a wrong address term
for each bit seen to differ:

- rb_data_q[5]/D: old input or (_29287_/X and the flag), a21oi and inverter.
- rb_data_q[0]/D: the ID term through the B1 input of release 1.4's o21ai_0
  (eco_cell_2), which read nand2(rb_data_q[0], _29255_/Y) and now reads
  a21oi(rb_data_q[0], _29255_/Y, _29322_/Y). The first m4 layout took a new
  gate on that o21ai_0's output instead, and its slew at ss reached 1.69 ns
  over the 90 um to the nearest spare.
- status_clear[2]/D: unchanged from m1.
- the flag's D: as m1, with the flag register in the west band beside the
  readback register, so only the trigger register's output crosses the die.

The stage also changed in three ways. The router moved the neighbours of new
wires in m2 and m3, so every routed net whose pins are unchanged is now held as
fixed shapes during the route, except the 45 nets with metal over a newly
connected pin, and the routed nets are spliced into c2's DEF
(scripts/metal_splice.py, which also checks that no cell changed and that only
spare pins and four listed standing pins were reconnected). The first held
route failed with no access to a spare flop's Q pin under held met1, which is
why those 45 nets are left to the router. The first buffer of a long net is
now the free buf_4 nearest the driver: the earlier rule took a load directly
within 300 um, and a nor2_1 then drove 270 um at 2.42 ns of slew. Every new
load on a standing register's output still takes a buffer. The stage writes
the used spares, and the spare table check judges them against it.

``signoff run signoff/wpe_metal.toml --only
structure,equiv,frozen,goals,antenna,electrical,slack,clocks`` on m4::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  frozen       9 of 9 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 253 s
    PASS  slack        39 of 39 items passed, 253 s
    PASS  clocks       16 of 16 items passed, 379 s
    figures: period_ns=11.1 setup_slack_ns=0.57755 hold_slack_ns=0.093386

The goals check of that run had no bench or area figures, which the --only
list left out; its cell goals were 0 and nets_rerouted 60.

.. list-table::
   :header-rows: 1

   * - figure
     - c2 (w16)
     - m3
     - m4
   * - setup, func and shift, ss (ns)
     - +0.585, +4.374
     - +0.337, +4.335
     - +0.578, +4.347
   * - hold, func and shift, ff (ns)
     - +0.094, +0.094
     - +0.095, +0.095
     - +0.093, +0.093
   * - cells added, removed, resized, moved
     - (819, 0, 0, 0 against n2)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used
     -
     - 62 (32 buf_4)
     - 23: 2 nand2, 3 nor2, 2 inv, 3 a21oi, 11 buf_4, 2 sdfxtp
   * - chains grown
     -
     - 0 and 3 by one
     - 0 by two
   * - insertion at ss, clk_smp, clk_h, clk_q (ns)
     - 3.871, 3.909, 3.844
     - 3.874, 3.911, 3.847
     - 3.872, 3.909, 3.844
   * - skew within at ss, clk_smp, clk_h, clk_q (ns)
     - 0.510, 0.552, 0.583
     - 0.512, 0.552, 0.586
     - 0.510, 0.552, 0.579
   * - worst pair between domains at ss, without credit (ns)
     - 0.601
     - not recorded
     - 0.599
   * - nets rerouted
     -
     - 370 (bound 150, missed)
     - 60
   * - slew and capacitance
     - met
     - 9 pins over
     - met

Spares used by region in m4: link_table_1 9 (flop, two inverters, two nor2,
nand2, a21oi, two buf_4), fill_parser_5 5 (flop, nand2, nor2, two buf_4),
fill_parser_0 3 (a21oi, two buf_4), clock_hub_0 2 (a21oi, buf_4),
fill_parser_3 1 (buf_4), output_stage_0 1 (buf_4), and the middle channel's
stations 7 and 9. The masks that change are met1 to met4 and their cuts;
via4 and met5 are held (frozen passes). The picture runs/metal_spares_m4.png
shows the used spares in red over the groups and stations.

.. image:: metal_spares_m4.png

Release run w17
---------------

m4 is release 1.5.1. ``make signoff THREADS=8`` in a fresh clone of 917ca3c
(w17, runs/signoff.rst) rebuilt m4 with the same DEF, gave SIGNOFF PASS for
signoff/wpe_metal.toml (32 checks, DRC, LVS, IR, record and ten faults among
them) and for the spare layout, and every own check passed on m4. The spare
plan carried the patch once the patch read the decoded nets that the layout
already had: 23 of 892 spares, all in the west band but the trigger's three
buffers. What m3 lacked was not spares but a patch that
avoids new loads on loaded registers, and a route that leaves other nets
alone. For a later fix the lessons are to look for standing nets first, to
read a register through the gates that already decode it, and to hold the
unchanged wiring.

Not checked here: the patch search and the vector check of the hand patch are
scratch scripts beside the build, not committed checks; equivalence in the
sign-off is the proof. No spare flop was used as a clk_h or clk_q register, and
no spare diode or delay cell was needed.
