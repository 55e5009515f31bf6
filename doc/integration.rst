Bachata-WPE integration notes
=============================

The block is hardened flat as ``wpe`` in sky130hd. The generator ASIC places
it twice, once for each output channel, between the deep-memory controller on
the west and the DAC interface on the east. These notes give what the chip needs
to place, connect, time, power and test the two copies. Port behaviour is in the
interface document.

The hand-off is release 1.6 (layout g5, runs/release16.rst): revision 3 of
the register map with four repairs of the RTL, laid out afresh in release
1.5.1's outline with the same pins, macro places, grid and clock structure.
Revision 3 adds STATUS bit 5, TRIGGER_MISSED, and ID reads 0x5750_4503; the
interface document gives the behaviour. Every layer is new, so a chip that cut
masks for release 1.5.1 takes release 1.6 with a new mask set. Its sign-off run
is w21 (runs/signoff.rst). Figures below that name r23, r24, c2 or m4 were taken
on release 1.5.1's layouts and are kept where release 1.6 has not been measured
the same way; the README's table gives release 1.6's own figures. Each figure
names its run.

Register change for firmware
----------------------------

Firmware that clears the flags between playbacks writes STATUS (register 2)
with bits 3 and 4 set, in place of the soft reset, which also stops playback. A
readback of STATUS that follows the write on the fill port shows the flags
clear unless their events came again, and an event in the same cycle as the
clear wins. Release 1.5.1 adds STATUS bit 5, TRIGGER_MISSED, set when a trigger
arrives during playback and is ignored (a retrigger that the generator drops),
and cleared the same way by a write with bit 5 set. Software can tell the
revisions apart by ID: 0x5750_4501 for releases 1.0 to 1.3.1, 0x5750_4502 for
releases 1.4 and 1.5, and 0x5750_4503 for releases 1.5.1 and 1.6 and for wpe_compact. Throughput, flow
control, bits 3 and 4 and the trigger latency are unchanged.

Spare cells
-----------

The layout holds 951 spare cells, which do nothing until a metal fix uses them.
doc/spare_cells.csv lists each with its cell, its place (lower left corner in
um, as in the DEF), orientation, region and group; for each spare flop it also
names the nearest ungated clk_smp leaf net and the distance from the flop to
that leaf's nearest register. The file is written from the routed layout by
``make spare-table`` and must equal it (``make spare-table-check``).

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - kind
     - contents
   * - group (50)
     - two nand2_1, two nor2_1, two inv_1, a mux2_1, an a21oi_1, an o21ai_1,
       an xnor2_1, two buf_4, a dlygate4sd3_1, an sdfxtp_1, a diode_2 and a
       conb_1; two more buf_4 in the fill parser's groups, and an sdlclkp_1 in
       each group of a gated region (33), whose flop it clocks from the
       register root
   * - buffer station (26)
     - two buf_4, a diode_2 and a conb_1, every 400 um along the three
       channels between the bank rows and along the trigger's path

Every input of a spare, the flop's clock and scan pins and the diode included,
is on its group's tie net (the conb_1's LO output, net
``spare_<region>_<group>_tie_lo``), and every output is open. The spares and
tie nets are dont_touch in the database. A chip-level metal fix on one copy of
the block:

- releases the spares and tie nets that it uses, moves their inputs from the
  tie net to signals and leaves every other spare tied;
- drives a net longer than the driver's reach through buf_4 cells (at ss
  nand2_1 0.42 mm, inv_1 and mux2_1 0.49 mm, nor2_1, a21oi_1 and o21ai_1 0.2 mm,
  xnor2_1 0.17 mm, buf_4 1.6 mm), and ends met3 runs of more than about 430 um
  into a buf_4, or 200 um into a smaller input, on a met4 jumper beside the
  receiver;
- clocks a spare flop used as a clk_smp register from the leaf that the table
  names, keeping the branch short (about 28 ps per 100 um on a clkbuf_8 leaf,
  and the latest leaves have 0.143 ns of insertion reserve on g5), and stitches it
  into a chain after a neighbour on that leaf, updating the chain lengths that
  the test program uses;
- reruns the block's timing, clock report and antenna check on the changed
  copy.

The hand-off's LEF, timing models and netlists include the spares, so a fix
changes the copy's views as well.

No spare of release 1.6 is used. A spare clock gate's enable is tied high and
its test enable low; a fix that uses it joins the enable to a phase enable and
the test enable to scan_en.

Views
-----

``make views`` writes release 1.6's view set into ``build/flow/views`` from the
final database, and ``make compact-views`` the derivative's (below). None of it
is committed but the spare tables, doc/spare_cells.csv and
doc/wpe_compact_spare_cells.csv.
Every file that belongs to one corner (model, SPEF and SDCs) is written in a
session that loads that corner alone, as the sign-off times it, and each model
in a session of its own mode as well. In the file names below, ``MODE`` is
``func`` or ``shift`` and ``CORNER`` is ``ss_100C_1v60`` or ``ff_n40C_1v95``.

``make views-smoke`` then reads each view back into a tool other than the one
that wrote it, and fails when a read fails. Of the content it judges the
corners and the models: the fast model's clock-to-output delays and each view
SDC's reference must belong to their own corner, and every arc of each model
must agree with the block's own timing in its mode at its corner (see below).
``make fault-views`` shows it failing on a cut-off abstract, a cut-off timing
model, the func model offered as the shift model, the shift model at ss offered
as the one at ff, the func model at ff with trig_in's arcs under another name, a
stream without its bank SRAM layout, the project's own func
SDC, a shift SDC that still calls ``at_mean_arrival`` and the slow corner's func
SDC in place of the fast one's.
``make fault-view-corners`` shows the model check failing on a fast model with
the slow corner's delays, written in a session with both corners loaded.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by ``make views-smoke`` into
   * - wpe.gds
     - the final stream with both SRAM layouts from the kit merged in, pin shapes
       on datatypes 16 and 20; the file that sign-off checks for DRC and LVS
     - KLayout: top cell ``wpe`` and both SRAM cells with their layout
   * - wpe.lef
     - abstract: size, signal pins, the met5 supply straps as VDD and VSS pins,
       obstructions over li1 and met1 to met4, ``SYMMETRY X``
     - OpenROAD with the kit's technology LEF: size, pins by edge, straps,
       obstruction layers
   * - wpe_MODE_CORNER.lib
     - timing model of one mode (library ``wpe_MODE_CORNER``, cell ``wpe``),
       written in a session of its own mode and corner from the routed
       database, that corner's extracted wires and ``wpe_model_MODE_CORNER.sdc``.
       The mode's clock (clk_smp or scan_clk) is propagated, so its insertion
       delay lies inside every arc.
     - OpenSTA, which lists the arcs from the mode's clock by role, compares the
       clock-to-output delays of the two corners, and compares every arc with
       the block's own timing from wpe.v, the corner's SPEF and the mode's SDC
   * - wpe.v
     - routed netlist without supply pins, antenna diodes kept, fill and taps left out
     - OpenSTA with the kit's Liberty, each corner's SPEF and that corner's SDC
       of each mode, one session for each mode and corner
   * - wpe_pg.v
     - routed netlist with supply pins and every cell, fill and taps included
     - not read back
   * - wpe_ss_100C_1v60.spef, wpe_ff_n40C_1v95.spef
     - parasitics extracted with the kit's maximum and minimum RC rules and its via
       resistances
     - OpenSTA, with wpe.v
   * - wpe_func_CORNER.sdc, wpe_shift_CORNER.sdc
     - the block's constraints for its two modes at each corner, with the port
       delays' reference resolved on the routed layout at that corner (see below)
     - OpenSTA with wpe.v and the same corner's SPEF, after a check that none
       sources a file or calls the sign-off's SDC procedures, and a check of the
       reference's arrival
   * - wpe_model_MODE_CORNER.sdc
     - ``wpe_MODE_CORNER.sdc`` without the port driving cells, from which that
       model is written, so that the port driver enters no arc
     - the model writer, the model check, and the same check of its text
   * - manifest.txt
     - the commit that the views were built from (flagged when the working tree
       differed), the database, and a SHA-256 checksum of every view
     - not read back

The views of a release are the files that ``make views`` writes in a clean
clone of the release commit, with the manifest beside them. Copies taken from
any other build folder carry no such guarantee.

On the views of w13 (release 1.3.1, layout r24) the read-back gave these worst
slacks, against w13's sign-off, whose own extraction differs slightly. It
reports 87 drivers without parasitics: antenna load buffers and tie cells whose
outputs connect to nothing.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss, views (ns)
     - setup at ss, w13 (ns)
     - hold at ff, views (ns)
     - hold at ff, w13 (ns)
   * - func
     - 0.673
     - 0.773
     - 0.119
     - 0.095
   * - shift
     - 4.148
     - 4.383
     - 0.119
     - 0.095

The read-back compares the two models pin by pin. For each of the 111 outputs
with an arc from the rising clk_smp edge, it takes the first entry of the
cell_rise and cell_fall tables (no clock transition, least load), and the fast
model's delay must stay below 0.6 of the slow model's. On r24 the ratio lies
between 0.342 and 0.359 in the func models and 0.341 and 0.357 in the shift
models. A fast model that took the slow corner's delays reads
about 1.0. The sign-off's closing notes (``signoff help closing``, sky130hd at
size) report such views from sessions that hold several corners. The layout
tool in use here wrote the right corner in every such session that we tried,
but the views keep one session per corner.

The read-back also compares every arc of each model with the block's own timing.
For each mode and corner it times wpe.v with that corner's SPEF and
``wpe_model_MODE_CORNER.sdc``, with no port driver or load, no uncertainty and
every port delay at 0 from the mode's clock, and reads each port's setup and hold
slack as the arc that the model should hold: the setup and hold constraints of
each input and the late and early clock-to-output delay of each output. From the
model it takes the first table entry (no clock or input transition) at the
output's own capacitance, which the model counts in its load index. The two
must agree within 0.05 ns, and every port that the mode times must have its
arcs. rst_n is not compared, since it is bounded by a maximum delay from its
port and not by clk_smp.

The model writer derates the setup and hold arcs by the SDC's 5% OCV but not
the clock-to-output arcs: their late tables are 5% short and their early tables
5% long of the block's own figures. **The chip must derate the delay arcs of the
block's cell itself**, for example::

    set blocks [get_cells -hierarchical -filter "ref_name == wpe" *]
    set_timing_derate -cell_delay -late 1.05 $blocks
    set_timing_derate -cell_delay -early 0.95 $blocks

Timing checks are not cell delays, so this leaves the setup and hold arcs as
they are. The read-back applies the same factors. Without them the slow func
model read up to 0.34 ns short at the outputs (r23). On r24 the arcs agree
within these bounds:

.. list-table::
   :header-rows: 1

   * - model (r24)
     - arcs compared
     - largest difference (ns)
   * - wpe_func_ss_100C_1v60
     - 298 from clk_smp
     - 0.012 (rb_data[31] clock to output, 7.133 against 7.121)
   * - wpe_func_ff_n40C_1v95
     - 298 from clk_smp
     - 0.003
   * - wpe_shift_ss_100C_1v60
     - 316 from scan_clk
     - 0.013 (rb_data[31] clock to output, 7.359 against 7.345)
   * - wpe_shift_ff_n40C_1v95
     - 316 from scan_clk
     - 0.003

The comparison is made at no clock transition and no load outside the block.
How the models' tables follow a real clock slew and load was not compared.

The project's SDCs source the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``)
and take the reference of their port delays from ``at_mean_arrival``. Once the
tree is built, it propagates every clock and names the clock pin of the register
whose arrival is nearest the mean arrival at every corner of the timing session.
The sign-off times each corner in a session of its own, so the reference can
differ between corners. The view SDCs need neither the procedures nor the
session. ``make views`` writes them with ``scripts/view_sdc.tcl``, in an
OpenROAD session for each mode and corner with the routed DEF and that corner's
Liberty and SPEF. It reads the project's SDC of the mode and writes it again
with each ``at_mean_arrival`` call replaced by the register that it named and
with a ``set_propagated_clock`` line for the clocks that it propagated. The first
lines of each view SDC give the reference, the mean arrival and the reference's
own arrival at its corner. On r24 (w13) they are:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - reference of the port delays
     - mean arrival (ns)
     - reference arrival (ns)
   * - func
     - ss_100C_1v60
     - ``u_sample_fifo.entries[4].even.data[40]$_DFF_P_/CLK`` on clk_smp
     - 3.539
     - 3.539
   * - func
     - ff_n40C_1v95
     - ``u_fill_parser.late_low[30]$_DFFE_PP_/CLK`` on clk_smp
     - 1.289
     - 1.289
   * - shift
     - ss_100C_1v60
     - ``u_sequencer.line_markers[0]$_DFFE_PP_/CLK`` on scan_clk
     - 4.185
     - 4.185
   * - shift
     - ff_n40C_1v95
     - ``u_line_buffer.slots[1].data[79]$_DFF_P_/CLK`` on scan_clk
     - 1.496
     - 1.496

These arrivals include the SDC's port driver, so the clk_smp figures exceed the
models' 3.431 and 1.250 ns. In each netlist session the read-back times the
reference again and fails if its arrival differs from the SDC's note by more than
5 ps. An SDC of the other corner is off by the difference in insertion delay,
over 2 ns on r23. On r5, a single reference for both corners, chosen in a
session that held both, lay within 1 ps of each mean, and the worst port-path slacks
with it differ from those with the references above by at most 0.9 ps. A chip
flow that counts the block's port budgets from the mean arrival instead of the
reference moves them by at most 1 ps.

Outline and pins
----------------

The block is 3306.94 x 2214.08 um, 7,189 sites wide and 814 rows high. Signal
pins sit in the middle third of their edge: fill, readback and trigger on the
west edge and the sample port on the east edge on met3, and clk_smp, rst_n and
the scan pins in the middle of the south edge on met2. Every met3 pin is a
0.80 x 0.30 um shape reaching 0.80 um into the block, every met2 pin a 0.14 x
0.49 um shape, each on a routing track of the kit. The table below is generated
from the routed DEF. Positions are pin centres from the block's lower left
corner, y on the west and east edges and x on the south edge. For a bus the
first position is bit 0 and the last the highest bit. The supply rows give the
strap centres.

.. Generated by scripts/pin_table.py from the routed DEF (make pin-table); do not edit.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - first (um)
     - last (um)
     - step (um)
   * - fill_data[31:0]
     - input
     - west
     - met3
     - 742.90
     - 1061.14
     - 10.20 to 10.88
   * - fill_last
     - input
     - west
     - met3
     - 1071.34
     -
     -
   * - fill_ready
     - output
     - west
     - met3
     - 1081.54
     -
     -
   * - fill_type[1:0]
     - input
     - west
     - met3
     - 1091.74
     - 1101.94
     - 10.20
   * - fill_valid
     - input
     - west
     - met3
     - 1112.14
     -
     -
   * - rb_data[31:0]
     - output
     - west
     - met3
     - 1122.34
     - 1439.90
     - 10.20 to 10.88
   * - rb_ready
     - input
     - west
     - met3
     - 1450.10
     -
     -
   * - rb_valid
     - output
     - west
     - met3
     - 1460.98
     -
     -
   * - trig_in
     - input
     - west
     - met3
     - 1471.18
     -
     -
   * - smp_data[63:0]
     - output
     - east
     - met3
     - 743.58
     - 1417.46
     - 10.20 to 10.88
   * - smp_marker[3:0]
     - output
     - east
     - met3
     - 1427.66
     - 1460.30
     - 10.88
   * - smp_valid
     - output
     - east
     - met3
     - 1470.50
     -
     -
   * - scan_clk
     - input
     - south
     - met2
     - 1126.31
     -
     -
   * - scan_en
     - input
     - south
     - met2
     - 1174.61
     -
     -
   * - scan_in[7:0]
     - input
     - south
     - met2
     - 1222.91
     - 1561.01
     - 48.30
   * - scan_mode
     - input
     - south
     - met2
     - 1609.31
     -
     -
   * - clk_smp
     - input
     - south
     - met2
     - 1650.71
     -
     -
   * - rst_n
     - input
     - south
     - met2
     - 1656.23
     -
     -
   * - scan_out[7:0]
     - output
     - south
     - met2
     - 1706.83
     - 2171.43
     - 66.24 to 66.70
   * - VSS (81 straps, 1.60 um wide)
     - ground
     - west and east
     - met5
     - 24.48
     - 2200.48
     - 27.20
   * - VDD (80 straps, 1.60 um wide)
     - power
     - west and east
     - met5
     - 38.08
     - 2186.88
     - 27.20

.. End of the generated pin table.

``make pin-table`` writes the table again from a new layout, and
``make pin-table-check`` fails when it no longer matches the DEF.

Orientation of the second channel
---------------------------------

Both copies must keep fill, readback and trigger on the west and the sample port
on the east, so only the mirror about the x axis is allowed besides the
unrotated placement. The abstract says so with ``SYMMETRY X``.

.. list-table::
   :header-rows: 1

   * - orientation
     - west and east pins
     - clk_smp, rst_n and scan pins
     - allowed
   * - R0 (N)
     - as in the table, bit 0 lowest
     - south edge
     - yes
   * - MX (FS)
     - same edges, order reversed, bit 0 highest
     - north edge
     - yes
   * - MY (FN), R180 (S)
     - swapped
     - south or north edge
     - no
   * - R90, R270 and their mirrors
     - on the south and north edges
     - west or east edge
     - no

The block's height is a whole number of rows and of met3 track pitches
(814 x 2.72 um = 3256 x 0.68 um), so both orientations keep every met3 pin on a
track when the block's origin is on the chip's row grid, and the met2 pins stay
on their tracks when the origin's x is a multiple of 0.46 um. The met5 straps set
the origin modulo 27.2 um. With the chip's VDD straps at y = g + 27.2k, the
block's VDD straps line up when an R0 copy has its origin at y = g - 10.88 and an
MX copy at y = g, both modulo 27.2 um, and the VSS straps then line up too.

We suggest the first channel in R0 with the second in MX directly below it. The
block is 2214.08 um tall, which is 10.88 um over a whole number of strap pitches,
so with the MX copy's origin at y = g the R0 copy's origin lies at g - 10.88 only
if the gap between the two is 5.44 um plus a multiple of 27.2 um. Abutted copies
would put the R0 copy's straps 21.76 um off the grid, and a 5.44 um gap leaves
room for only 8 met3 tracks, so a gap of 32.64 um or more is the practical
choice. The chip's strap origin must also lie on the 2.72 um row grid, or the
met3 pins leave their tracks.
Both blocks' clk_smp, rst_n and scan pins then face each other at the same x
across the gap between the blocks, where one branch of the chip's tree can reach
both clock pins with matched delay. The timing models hold for either
orientation.

Clocks and timing
-----------------

clk_smp is the only functional clock at the ports, and clk_h, clk_q and
clk_q_sram never leave the block. Inside, a clkbuf_16 beside the clk_smp pin
drives the trunk to the hub at the die centre. Since release 1.2 (clock revision
3) the hub feeds one register tree from its root mux, which clocks every
register: clk_h and clk_q registers sit behind clock gates that pass every
second or every fourth clk_smp pulse (5.55 ns high), and the rest behind leaf
buffers. Every register hangs from a leaf driver (a gate copy or a buffer for up
to 12 registers) four or five stages below the mux. Since release 1.3 the trees
are built for power (doc/plan.rst, Clock power construction): one delay chain at
the start of each early region balances it against the far regions, in place of
delay cells at every tap and leaf. The ten SRAMs alone take
clk_q_sram, clk_smp divided by 4 with a 50% duty cycle, from a divider register
on the trunk through a branch of its own, each SRAM clock pin on a tap of its
own. The block's own clock report (``make check-clocks``) gives these latencies
from the clk_smp pin to every register and SRAM clock pin of g5, with the SDC's
5% derate and its sky130_fd_sc_hd__buf_2 port driver. The clk_q row includes
the 20 SRAM clock pins, whose load comes from their typical-only Liberty, so
that row is an estimate.

.. list-table::
   :header-rows: 1

   * - domain (g5)
     - sinks
     - ss earliest (ns)
     - ss latest (ns)
     - ff earliest (ns)
     - ff latest (ns)
   * - clk_smp
     - 3,849 flops
     - 3.215
     - 3.834
     - 1.159
     - 1.414
   * - clk_h
     - 8,491 flops
     - 3.213
     - 3.857
     - 1.166
     - 1.420
   * - clk_q (estimate)
     - 1,299 flops, 20 SRAM clock pins
     - 3.215
     - 3.839
     - 1.098
     - 1.422

The latest sink meets the specification's 4.0 ns insertion limit at ss (3.857
ns). Release 1.5.1 (m4) had 3.909 ns, release 1.2 (r19) 3.933 ns, release 1.1
(r5) 4.586 ns and release 1.0 (r2) 5.168 ns. The divider
register's own clock pin is a clk_smp sink on the trunk, about 2.9 ns ahead of
the tree. It drives the SRAM clock and no data, and it is left out of the
figures above (doc/plan.rst, Clocks and resets).

Skew within a domain is read as one figure over all of its sinks: late less
early arrival, less the derate on the clock path that all of them share. At ss
this gives 0.520, 0.546 and 0.574 ns for clk_smp, clk_h and clk_q, against 0.6
ns. Between domains it is read per launch and capture pair, with the credit up
to the last driver that the pair shares, and the worst pair is 0.599 ns without
credit (a window register to a read-control register, clk_h to clk_q), against
0.7 ns. The plan's tighter window for the SRAM pins against their registers is the
clock tree's aim, not a limit, and is missed on 19 of 20 ports of g5 (up to
0.217 ns of spread against 0.15 ns and offsets to -0.109 ns against 0.10 ns at
ss). Every
figure with an SRAM pin rests on the SRAMs' typical-only views and is an
estimate. The port budgets count from the mean clk_smp arrival at the block's
registers, so the chip's tree must treat the block's clk_smp pin as a sink with
that insertion delay. It must deliver the edge to the pin earlier than to the
registers of the memory controller and the DAC interface that talk to the
block, by the mean arrival at each corner, or the difference comes out of the
neighbours' own budgets. The two channels' pins should be balanced to each
other as well, so that both sample ports switch together. How far the chip may
miss the mean arrival was not derived here: the port paths' setup slack in the
models and the worst hold slack at ff (0.095 ns on r23, w12) bound it, and the
chip's timing with the models must confirm it.

The models carry the figures that a chip tree and timer need. Each model's
comment line states the mode and the mean arrival at its corner.

.. list-table::
   :header-rows: 1

   * - model (r24)
     - mean arrival at the registers (ns)
     - max_clock_tree_path (ns)
     - min_clock_tree_path (ns)
   * - wpe_func_ss_100C_1v60.lib
     - 3.431
     - 3.612
     - 0.719
   * - wpe_func_ff_n40C_1v95.lib
     - 1.250
     - 1.316
     - 0.258
   * - wpe_shift_ss_100C_1v60.lib
     - 3.645
     - 3.827
     - 3.098
   * - wpe_shift_ff_n40C_1v95.lib
     - 1.312
     - 1.381
     - 1.107

The clock tree paths are the rising edge at zero input transition. The falling
edge matters only to the SRAMs, which deliver read data after it, and to the
clock gates' latches, all inside the block, so the chip need not balance it.
The latest sink gives max_clock_tree_path. In the func models
min_clock_tree_path is the SRAM clock divider, which hangs from the trunk ahead
of the tree and drives no port, so the chip should balance against the mean or
the maximum, never the minimum. In the shift models the divider sees no clock.
The models are written without the port driver, and their clock tree paths
without the derate, so the latest sink reads 3.612 ns here against 3.906 ns in
the clock report.

The func models hold clk_smp with scan_mode and scan_en at 0, so scan_in,
scan_mode and scan_en carry no arcs there. scan_out keeps clk_smp arcs with the
west edge's 5.0 ns output budget, since the func SDC keeps it timed although
nothing samples it in that mode. The shift models hold scan_clk with scan_mode
at 1, clk_smp at 0 and scan_en free: setup and hold arcs on scan_en, scan_in and
the functional inputs, and clock-to-output arcs on every output. A chip binds
the model of the mode that it times. The setup and hold checks in the models include
the block's OCV derates (5% on cells and wires, 10% on the SRAMs). The
clock-to-output arcs and the clock tree paths do not, so the chip's own cell
delay derate applies to them as to any other cell, while the checks should not be
derated again.

The block was closed against these port budgets. The specification (Requirements
of Bachata-WPE, Interfaces) gives the functional ones but rb_ready's, which gets
the fill port's 4.4 ns, since both come from the memory controller. The scan
ports get 10 ns and scan_en 20 ns on scan_clk (doc/plan.rst, Scan timing), and in
the shift mode the functional ports keep their budgets on scan_clk, because a
capture cycle samples them. Each counts from the mean clock arrival at the
block's registers. An input delay is the time after that edge by which the
neighbour's data reaches the block's pin, and an output delay the time that the
neighbour needs from the block's pin to its own register before the next edge.
Setup uncertainty is 0.333 ns on clk_smp and 1.2 ns on scan_clk, hold
uncertainty 50 ps, and the block assumed a sky130_fd_sc_hd__buf_2 driving each
input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - fill_valid, fill_data, fill_type, fill_last
     - clk_smp, 11.1 ns
     - 4.4, 0.0
     -
   * - rb_ready
     - clk_smp
     - 4.4, 0.0
     -
   * - trig_in
     - clk_smp
     - 5.0, 0.0
     -
   * - fill_ready, rb_valid, rb_data
     - clk_smp
     -
     - 5.0, 0.0
   * - smp_valid, smp_data, smp_marker
     - clk_smp
     -
     - 5.5, 0.0
   * - scan_out (func mode, not sampled)
     - clk_smp
     -
     - 5.0, 0.0
   * - scan_in, scan_out (shift mode)
     - scan_clk, 40 ns
     - 10.0, 0.0
     - 10.0, 0.0
   * - scan_en (shift mode)
     - scan_clk
     - 20.0, 0.0
     -
   * - functional inputs and outputs (shift mode)
     - scan_clk
     - as in the func mode
     - as in the func mode

rst_n is not timed against clk_smp. Only its path from the pin into the
synchronizer is bounded, to 5.0 ns, by a maximum delay that ignores the clock
latency. The timing models turn that bound into a setup arc on rst_n against
clk_smp, which a chip timer must read as the bound of an asynchronous input,
not as a synchronous check.

Power
-----

The block's supply pins are its met5 straps. They run the full width of the
block and end at both the west and the east edge: 80 VDD straps and 81 VSS
straps, 1.6 um wide, each net every 27.2 um, VDD and VSS alternating 13.6 um
apart (see the pin table for the first and last centre). Inside, the straps
drop to met4 straps (1.6 um every 27.14 um), to the met1 rails and to each SRAM's
met4 supply pins (flow/pdn.tcl). met5 between the straps is free, and the
abstract leaves it unobstructed.

The chip grid must continue every strap on met5 at both edges, at the same y and
width. The block's static IR drop of 0.32% (5.78 mV on the worse rail, g5, w19)
was computed with every strap end held at the supply, 160 feed points on VDD
and 162 on VSS. The drop is larger if the chip feeds fewer straps or one edge
only, which was not analysed. The specification gives no split of its 3% between
the block and the chip, and its supply for the limit is read here as the nominal
1.80 V of the IR analysis. Because the chip's drop and the block's add, the chip
grid may then drop at most 48.2 mV (2.68%) on each rail between its supply and
the strap ends. At the 1.60 V of the slow corner, 3% is 48.0 mV and the chip's
share 42.2 mV (2.64%). Both rest on the block's estimated drop.

On the workload at 90 MHz the block draws an estimated 91.0 mW (g5, w19,
typical corner), about 51 mA per copy at 1.80 V, against 92.3 mW for release
1.3 (r23, w12), 99.4 mW for release 1.2 (r19), 93.3 mW for release 1.1 (r5, w8)
and 61.5 mW for release 1.0 (w6). The largest part is the clock network, 33.8
mW: the one register tree toggles at 90 MHz down to the leaf gates, which
include the clk_q gates, and g5's routed balance added 418 delay cells, against
1,153 in r23 (runs/clock_power.rst gives the parts of r23). The SRAM input stage adds
507 registers that the clk_smp edge after each clk_q edge loads. The sign-off
puts 41.9 mW in the ten SRAMs, more than the 30 mW of the 3 mW per SRAM that the
specification assumes, because it adds that 3 mW to each SRAM's own Liberty
power. Its documentation says that the limits' figure for a macro is added to
each instance of it (``signoff help layout``, power), and the power report bears
this out: on r2 its table of instances added up to 31.46 mW, the SRAMs' rows to
11.86 mW, and the block and macro totals lay exactly 30.00 mW above these.

.. list-table::
   :header-rows: 1

   * - part (estimate)
     - r2, w6 (mW)
     - r5, w8 (mW)
     - r19 (mW)
     - r23, w12 (mW)
     - g5, w19 (mW)
   * - standard cells, Liberty at the workload's activity
     - 19.60
     - 51.48, of it 37.30 in the clock network
     - 57.50, of it 42.30 in the clock network
     - 50.46, of it 35.26 in the clock network
     - 49.17, of it 33.79 in the clock network
   * - ten SRAMs, typical Liberty at the workload's activity
     - 11.86
     - 11.86
     - 11.87
     - 11.86
     - 11.86
   * - ten SRAMs, 3 mW each from the specification's limits
     - 30.00
     - 30.00
     - 30.00
     - 30.00
     - 30.00
   * - block
     - 61.46
     - 93.34
     - 99.37
     - 92.32
     - 91.03

Of the SRAMs' Liberty share, 11.67 mW is internal power, 0.16 mW leakage and
0.04 mW switching on the nets that they drive. Their Liberty charges internal
power on the two clock pins alone, the same energy on every edge whether the
SRAM reads, writes or idles: 13.8 pJ for a bank and 9.6 pJ for a link SRAM. At
the clk_q rate of 22.5 MHz that is 1.24 mW for each bank and 0.86 mW for each
link SRAM, however often the workload reads or writes it.

We read ``signoff help`` with its power, layout and function sections, the
limits' power figures, the SRAMs' Liberty and the sign-off's power report, and
ran the power check alone (``signoff run signoff/wpe.toml --only power``) on r2's
layout rebuilt from commit d818831. It passed with the same 61.46 mW as w6, and
the r2 column comes from its report. The r5, r19 and r23 columns come from the
power checks of the record runs on r5, r19 and r23 (``--only ... power
--record``), and w12 gave r23's figures again; their
SRAM rows are the report's macro figure less the 30 mW that the limits add, and
their clock figures the report's clock power. Three points remain open:

- What the specification's 3 mW per SRAM stands for. If it is an SRAM's whole
  power, the sign-off counts the Liberty part twice and the block draws about
  80.5 mW (r23). If it covers what the Liberty leaves out, 92.3 mW stands. Neither the
  documentation nor the reports settle this.
- Whether the Liberty's energy per clock edge is right. The SRAMs have a
  typical view only, which charges a read or a write no more than an idle cycle,
  and nothing here checked it against a characterization.
- Where the IR analysis draws the added 3 mW. It runs at the same power
  (``signoff help layout``, ir), so the added figure is in the 0.32% drop, but
  the documentation does not say at which pins it enters the grid.

The power and the IR drop are therefore estimates.

The grid's DC current density is checked by ``make grid-current`` on the
currents that the sign-off's IR analysis writes for every segment and via of
each rail, against the technology LEF's average limits (runs/grid_current.rst).
The most used items are the single-cut via4 drops from the met5 straps onto the
supply pins of the two link-table SRAMs near the west feed points, at up to
48% of 2.49 mA per cut on VSS. Every metal stays below 14% of its limit. The
straps were left as they are. The figures rest on the same estimated power,
assume an even share of current between the cuts of a via, and cover DC only.

Reset
-----

rst_n is active low and asserted asynchronously from any source. It clears a
two-register synchronizer on clk_smp at once, and the block holds fill_ready,
rb_valid and smp_valid low while rst_n is low. Release needs no timing against
clk_smp, but clk_smp must run: the synchronizer and the hub then release the
three domains together, and the first fill word can transfer 16 clk_smp edges
after the first edge that samples rst_n high (the interface document gives the
sequence). The segment store and the link table keep their contents, which are
unknown after power-up.

Release near a clk_smp edge can land one cycle earlier or later, so two copies
released by one rst_n may start their clk_q phases a cycle apart. The
trigger-to-sample latency is 4 clk_smp cycles on every clk_q phase, so the two
channels start in the same cycle when both are armed and wait for the same
trig_in edge. A release of rst_n that the chip times to clk_smp at both blocks
would start both on the same clk_q phase, but no such release was timed or
simulated here.

Test
----

In the func mode scan_mode and scan_en must be 0. For shift, scan_mode and
scan_en are 1, clk_smp is held low, rst_n is held high, and scan_clk runs at up
to 25 MHz (40 ns). The root mux then puts scan_clk on the register tree, the
SRAM mux takes it through a gate that scan_en opens, and scan_en opens every
other clock gate too. With scan_mode at 1 and scan_en at 0, a scan_clk pulse
captures, the clk_h and clk_q gates passing every second and fourth pulse and
the SRAMs taking every fourth.

The shift mode's SDC leaves scan_en free, so that it times the shift cycles, the
capture cycles and scan_en itself on scan_clk (doc/plan.rst, Scan timing).
Capture runs at scan_clk's rate only, which the specification's clock list
(scan_clk for shift only) does not foresee; see Not done or not checked. The
chip must meet the shift mode's budgets in the table of Clocks and timing,
counted like the others from the mean scan_clk arrival at the block's registers
(the shift models give that arrival in their comment line, 3.645 ns at ss and
1.312 ns at ff from the pin on r24).

scan_en reaches about 13,700 SCE pins and 3,000 clock-gate test enables through
a planned tree of nine buffers from its pin to every load (buf_8 leaves of 32,
then 8, 4, 2, 2 and 2 loads a level, doc/plan.rst, Compact derivative, scan_en).
On g5 its setup slack with the full 20 ns budget is 9.18 ns at ss (w19). The shift models ``wpe_shift_CORNER.lib`` hold these
budgets as setup and hold arcs on scan_clk, with its insertion delay inside.

After any use of scan_mode, assert rst_n before functional use, because
the SRAM clock divider is not scanned and no longer matches the phase
registers. The order is rst_n low, then scan_en and scan_mode low with clk_smp
stopped, then clk_smp running, then rst_n high.

The chains (build/flow/reports/scan_chains.rpt, g5) take 13,604 scan flops.
The SRAM clock divider and the two rst_n synchronizer stages are on no chain;
the phase, follow and reset-capture registers are. Every scan flop hangs from
the one register tree, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first and last flop
   * - 0
     - 1,700
     - fill parser to write gatherer
   * - 1
     - 1,701
     - write gatherer to line buffer
   * - 2
     - 1,700
     - window to line buffer
   * - 3
     - 1,701
     - window to line buffer
   * - 4
     - 1,700
     - line buffer to window
   * - 5
     - 1,701
     - decoder 6 to line buffer
   * - 6
     - 1,700
     - line buffer
   * - 7
     - 1,701
     - line buffer to output stage

A load or unload takes 1,701 scan_clk cycles, 68.0 us at 25 MHz. On g5 (w19)
the shift mode, which holds the capture paths and scan_en as well, meets setup
by 9.179 ns at ss and hold by 0.083 ns at ff.

The compact derivative wpe_compact
----------------------------------

``wpe_compact`` 1.1 (layout d15, sign-off run w21) is a second product of the
same design: release 1.6's function, ports, clocks, modes, port budgets and
register map (revision 3, ID 0x5750_4503) in a 3000.0 x 2000.0 um outline at 55%
starting utilization. It departs from requirement 5 of the specification on
purpose, so release 1.6 remains the block that meets it; a chip takes one or
the other. Its top module
and the cell in every view is still ``wpe``, so the two must not be mixed in
one library.

- Views: ``make compact-views`` writes GDS, LEF, Liberty at ss and ff in both
  modes, netlists, SPEF, the view SDCs and the spare table into
  build/compact/handoff, every file named wpe_compact_* (wpe_compact.gds,
  wpe_compact_func_ss_100C_1v60.lib and so on), with a manifest of their
  checksums and commit. The view read-back of release 1.6 runs on them.
- Outline: die 3000.0 x 2000.0 um, core 10.12 to 2989.54 um by 10.88 to
  1988.32 um. The bank columns are centred, so the clk_smp pin is at the south
  midpoint, 1497.07 um, with rst_n beside it.
- Supply: met5 straps fed at the west and east edges as in release 1.6
  (signoff/wpe_compact_sources.toml gives each feed point). Static drop
  0.28% in the derivative's sign-off w21 (estimate).
- Spares: doc/wpe_compact_spare_cells.csv, 935 cells in 50 groups and 22
  stations. In the 33 groups of gated regions the spare flop sits behind a
  spare clock gate that is part of the clock tree, enable tied high; a fix that
  makes a clk_h or clk_q register joins that gate's enable to the phase enable
  and its test enable to scan_en, and adds the generated clock at the gate's
  output to its own constraints.
- scan_en: a planned tree, nine buffers from the pin to every SCE pin and gate
  test enable, about 7 ns at ss against the block's 20 ns half of the period.

Pins of the derivative, generated from its routed DEF:

.. Generated by scripts/pin_table.py from the routed DEF of wpe_compact (make compact-pin-table); do not edit.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - first (um)
     - last (um)
     - step (um)
   * - fill_data[31:0]
     - input
     - west
     - met3
     - 671.50
     - 958.46
     - 8.84 to 9.52
   * - fill_last
     - input
     - west
     - met3
     - 967.30
     -
     -
   * - fill_ready
     - output
     - west
     - met3
     - 976.82
     -
     -
   * - fill_type[1:0]
     - input
     - west
     - met3
     - 986.34
     - 995.18
     - 8.84
   * - fill_valid
     - input
     - west
     - met3
     - 1004.70
     -
     -
   * - rb_data[31:0]
     - output
     - west
     - met3
     - 1014.22
     - 1301.18
     - 8.84 to 9.52
   * - rb_ready
     - input
     - west
     - met3
     - 1310.02
     -
     -
   * - rb_valid
     - output
     - west
     - met3
     - 1319.54
     -
     -
   * - trig_in
     - input
     - west
     - met3
     - 1328.38
     -
     -
   * - smp_data[63:0]
     - output
     - east
     - met3
     - 671.50
     - 1280.10
     - 9.52 to 10.20
   * - smp_marker[3:0]
     - output
     - east
     - met3
     - 1289.62
     - 1318.86
     - 9.52 to 10.20
   * - smp_valid
     - output
     - east
     - met3
     - 1328.38
     -
     -
   * - scan_clk
     - input
     - south
     - met2
     - 1021.89
     -
     -
   * - scan_en
     - input
     - south
     - met2
     - 1065.59
     -
     -
   * - scan_in[7:0]
     - input
     - south
     - met2
     - 1109.29
     - 1414.73
     - 43.24 to 43.70
   * - scan_mode
     - input
     - south
     - met2
     - 1457.97
     -
     -
   * - clk_smp
     - input
     - south
     - met2
     - 1497.07
     -
     -
   * - rst_n
     - input
     - south
     - met2
     - 1502.59
     -
     -
   * - scan_out[7:0]
     - output
     - south
     - met2
     - 1549.97
     - 1969.95
     - 59.80 to 60.26
   * - VSS (73 straps, 1.60 um wide)
     - ground
     - west and east
     - met5
     - 24.48
     - 1982.88
     - 27.20
   * - VDD (72 straps, 1.60 um wide)
     - power
     - west and east
     - met5
     - 38.08
     - 1969.28
     - 27.20

.. End of the generated pin table.

Not done or not checked
-----------------------

- The clock report meets the 4.0 ns insertion limit and the skew limits at ss
  and ff on r23, the SRAM pins counted, and misses the plan's window for the
  SRAM pins against their registers and the 3.80 ns insertion aim, which are
  aims and not limits (runs/clock_power.rst). clk_q's skew within (0.587 ns) is
  the closest figure to its limit.
- The models were read back but not compared with flat timing of the block in a
  chip. No chip-level timing, clock balancing or IR analysis of the two copies
  with their neighbours was run.
- The models' clock-to-output arcs carry no OCV derate, which the chip must add
  (see Views). The models were compared with the block's timing at no clock
  transition and no outside load only.
- Capture runs and is timed on scan_clk at 25 MHz. The specification lists
  scan_clk for shift only, but the hub has given every root scan_clk whenever
  scan_mode is 1 since release 1.0, so the block's capture cycles use it. This
  is a departure from the specification that the chip's test must accept.
  Capture on clk_smp at speed would need the hub to switch its roots on scan_en
  as well, an RTL change after the freeze, which was not made.
- Every timing figure through an SRAM rests on the macros' typical-only Liberty
  with a 10% derate, and the power and IR figures on that Liberty plus the 3 mW
  per SRAM that the sign-off adds, so they are estimates.
- The MX orientation was not placed or checked by any tool here. Routing over the
  block on met5 between the straps was not tried.
- The stream holds no metal fill, and density was not checked. Sign-off reads the
  SRAMs as black boxes in DRC and LVS.
- Current density in the grid was judged against the DC limits only
  (``make grid-current``). The AC limits and the currents inside the SRAMs were
  not judged.
- No test patterns or fault coverage exist. The chains were checked by shifting
  through every one of them in simulation (``make check-scan``).
- The SRAMs' typical-only views are derated by 10% at every corner. The kit's
  own cells vary by far more between corners, so the SRAM paths at ss and ff,
  and the hold margin at ff, are estimates that a characterized SRAM view could
  move.
- The powered netlist was not read back.
