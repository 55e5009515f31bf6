Metal-only ECO: trials of the patch (release 1.5.1, not made)
=============================================================

Revision 3 of the register map (STATUS bit 5 TRIGGER_MISSED, ID 0x5750_4503)
is to be made in metal alone on release 1.5's spare layout (doc/plan.rst,
Metal-only ECO). Its patches, model, bench and sign-off configuration exist
(eco/revision3/, signoff/wpe_metal.toml), and the revision 3 bench passes on
its RTL, fails on revision 2's and catches nine mutations (``make
eco3-bench``). The metal stage itself is not written, so there is no layout and
no sign-off of it yet. This record keeps the two trials of the patch that were
run, because they decide how the stage must find its gates.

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

What follows
------------

The metal stage can now be written on m1: each cell onto the nearest free spare
of its kind within its driver's reach, the three crossings through station
buffers, the two flops on the ungated leaves that the spare table names and
stitched into their neighbours' chains, the four standing pins moved, and
incremental routing with the antenna rules of the plan, then its sign-off.
None of that was run, so release 1.5 stays the release, and revision 3 has no
layout.
