Grid current density
====================

The sign-off's IR check solves each rail of the grid at the workload's power,
with 3 mW added for each SRAM (an estimate), and writes the current of every
resistor of the solved grid to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
(amperes), but does not judge it. ``make grid-current``
(``scripts/grid_current.tcl``) reads those files with the final database and
the DC limits of the technology LEF (``DCCURRENTDENSITY AVERAGE``, mA per um of
width for a metal, mA per cut for a cut layer):

- A row between two nodes on one metal is a wire segment. It must lie inside a
  grid wire of its net, or a supply pin of an SRAM, and its current is divided
  by that shape's width across it.
- A row between two metals is a via. It must lie on a via of the net on the
  cut layer between them, and its current is divided by that via's cuts, which
  takes the current as shared evenly between the cuts.
- Every row must match, every layer must have a limit, and no layer may be used
  beyond 100% of it. Otherwise the check fails.

``make fault-grid-current`` shows it failing on two bad inputs: the VDD currents
tripled, which takes the via4 cuts over their limit, and a VSS row moved by a
micron off its rail, which matches no shape.

Run ir1 (r23)
-------------

``signoff run signoff/wpe.toml --only ir`` on r23, then the check. All 404,604
VDD and 407,705 VSS rows matched. Worst use of each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - VDD worst
     - VSS worst
     - where
   * - met1
     - 2.8 mA/um
     - 8.2%
     - 6.7%
     - a 0.48 um rail next to a strap drop
   * - via
     - 0.29 mA/cut
     - 8.1%
     - 8.3%
     - a 5-cut via1 array of a rail drop
   * - via2, via3
     - 0.48 mA/cut
     - 6.1%
     - 6.2%
     - the same drop, 4 cuts each
   * - met4
     - 6.8 mA/um
     - 12.9%
     - 13.1%
     - an SRAM supply pin, 1.74 um wide, next to a strap drop
   * - via4
     - 2.49 mA/cut
     - 40.3%
     - 48.4%
     - single-cut via4 from a met5 strap to a link-table SRAM's supply pin
   * - met5
     - 10.17 mA/um
     - 6.6%
     - 7.8%
     - a 1.6 um strap beside the west link-table SRAMs

::

    VSS: 407705 segments
      via4    48.4% of 2.49 mA/cut: 1.2040 mA/cut (1.2040 mA), via at (257.99 867.68), 1 cuts
      met4    13.1% of 6.8 mA/um: 0.8925 mA/um (1.5530 mA), macro pin segment (257.99 1330.08)-(257.99 1340.75), 1.74 um wide

The release run w13 on r24 gave the same worst figures, from 404,605 VDD and
407,709 VSS rows (one and four more than on r23), every row matched.

The highest use is not at a feed point but where a met5 strap drops onto the
supply pins of the link-table SRAMs near the west edge. Each such drop is a
single via4 cut, since a 1.6 um crossing holds one 0.8 um cut with its
enclosure, and it carries up to 1.2 mA. The grid needed no change.

Not judged: AC (RMS) limits, which the LEF gives for the metals only and which
need the switching current, and the currents inside the SRAMs, whose layout the
analysis does not see. The figures rest on the estimated power.
