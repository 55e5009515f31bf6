Metal-only ECO: first trial of the patch (release 1.5.1, not made)
=================================================================

Revision 3 of the register map (STATUS bit 5 TRIGGER_MISSED, ID 0x5750_4503)
is to be made in metal alone on release 1.5's spare layout (doc/plan.rst,
Metal-only ECO). Its patches, model, bench and sign-off configuration exist
(eco/revision3/, signoff/wpe_metal.toml), and the revision 3 bench passes on
its RTL, fails on revision 2's and catches nine mutations (``make
eco3-bench``). The metal stage itself is not written, so there is no layout and
no sign-off of it yet. This record keeps the one trial of the patch that was
run, because it decides how the stage must find its gates.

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

What follows
------------

The stage needs a patch that starts from the registers' old inputs and the
readback state and address registers, not from a whole cone: each readback bit
as its old input ORed with a small decode of the address and state registers
(the address compare in nand2 and nor2 cells, the term in an a21oi), which we
estimate at about eight cells a bit, and the clear register and the flag as they
are (18 and 9 cells). That is about 45 cells in the west band, against the fill
parser's seven groups (70 logic cells, 14 of each small kind) within reach.
Release 1.5 stays the release until the stage, its sign-off and a release run
exist.
