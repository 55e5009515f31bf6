Placement and the channels between the SRAMs
============================================

The floorplan follows the plan: eight banks in two columns of four around the
die centre, the link table west of them, the playback logic in the east band.
The die was 3307.86 x 2214.08 um (core 3287.62 x 2192.32 um) at these runs, sized for 45% from
the scan-flop area, the taps and the macros. Each placement was judged by a
trial global route on met1 to met4, the congestion map and the picture.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - WNS clk_smp / clk_h / clk_q (ns)
   * - p1
     - first placement
     - 4,434
     - 1.41 / 1.44 / 6.25
   * - p2
     - central channel capped at 30% density in global placement
     - 1,427
     - 1.19 / 1.47 / 5.73
   * - p3
     - row channels widened to 73 to 80 um, link channel to 160 um
     - 378
     - 1.66 / 1.59 / 6.06
   * - p4
     - row channels 73.36 um, synchronizer kept plain
     - 635
     - 0.64 / 1.77 / 5.72

Slacks are at ss with ideal clocks and placement parasitics, in the func mode.

p1 pulled the line buffer into the central channel at about 48% density. There
it blocked the vertical route of the 256-bit read bus, which is what overflowed.
The density cap in p2 moved that logic into the east band. p3 widened the
channels where the remaining overflow sat, at the mouths between SRAM rows, and
soft blockages now cover the row channels and the gap between the two
link-table SRAMs. In p4 every over-capacity edge still had free tracks, and the
RUDY map peaks at 137% inside the line-buffer cluster, which global routing
later resolved (see the clock-tree and global-route record).

The worst clk_smp path in p4 ran from the fill parser's soft-reset request, at
the west edge, through a gate to the smp_* ports at the east edge. The gate
moved into the output stage's port registers, which removes the path.
