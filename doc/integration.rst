Bachata-WPE integration notes
=============================

The block is hardened flat as ``wpe`` in sky130hd and is placed twice on the
generator ASIC, once for each output channel, between the deep-memory
controller on the west and the DAC interface on the east. These notes give what
the chip level needs to place, connect, time and test it. Port behaviour is in
the interface document.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
layout. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - wpe.gds
     - layout, SRAM layouts merged, pin shapes on datatypes 16 and 20
   * - wpe.lef
     - abstract with pins, obstructions on met1 to met4 and the met5 supply straps
   * - wpe.v
     - final netlist, scan chains stitched
   * - wpe_ss_100C_1v60.lib, wpe_ff_n40C_1v95.lib
     - timing models, each written in a session of its own corner
   * - wpe_ss_100C_1v60.spef, wpe_ff_n40C_1v95.spef
     - parasitics at maximum and minimum RC
   * - wpe_func.sdc, wpe_shift.sdc
     - the block's constraints for the two modes
   * - wpe_views.sdc
     - the func constraints without driving cells, from which the models were written

Every timing figure that passes through an SRAM rests on the macros' typical
Liberty view, with a 10% derate at both corners, so the models' SRAM arcs are
estimates.

Outline and pins
----------------

The die is 3306.94 x 2214.08 um, a 3:2 rectangle, fixed at RTL freeze. Pins sit in the middle third
of their edge, by group, on met3 on the west and east edges and on met2 on the
south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - fill_*, rb_*, trig_in
   * - east
     - smp_data, smp_valid, smp_marker
   * - south, at the midpoint
     - clk_smp, rst_n
   * - south
     - scan_clk, scan_mode, scan_en, scan_in, scan_out

Signals use met1 to met4 only. The supply pins VDD and VSS are the met5 straps
at the west and east edges, at a 27.2 um pitch. The chip grid should join them
on met5 from both sides, since the block's drop analysis feeds the grid there.

Clocks and timing
-----------------

clk_smp is the only functional clock at the ports. clk_h and clk_q are made
inside the block and never leave it. The port budgets count from the mean clock
arrival at the block's registers, which is several nanoseconds after the
clk_smp pin (see the README for the measured figure), so the chip's clock tree
must deliver clk_smp to the block early by that latency, or the neighbours must
be balanced to it.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - fill_* and rb_ready inputs
     - 4.4 ns
   * - fill_ready, rb_valid, rb_data outputs
     - 5.0 ns
   * - trig_in
     - 5.0 ns
   * - smp_* outputs
     - 5.5 ns
   * - scan_in, scan_out (shift mode, scan_clk)
     - 10 ns

rst_n is asserted asynchronously and may come from any clock. It is released
through a two-register synchronizer, so its release must only avoid the few
picoseconds around a clk_smp edge that the synchronizer resolves.

Test
----

In the functional mode scan_mode and scan_en must be held at 0. For shift,
scan_mode and scan_en are 1 and scan_clk (25 MHz) clocks every register of
the three domains. The eight chains hold 1,635 or 1,636 registers each, with a
lockup latch where a chain passes from one clock tree to the next. The
dividers, their reset-capture register and the rst_n synchronizer are not on
any chain. After any use of scan_mode, assert rst_n before functional use,
because the divider phase and the internal phase signals are no longer aligned.
