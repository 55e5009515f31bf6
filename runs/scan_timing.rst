Scan enable timing and shift models
===================================

Both SDCs of release 1.3 held scan_en constant, so the path from the scan_en
port to every SCE pin and every clock-gate test enable was timed in neither
mode. The shift SDC now leaves scan_en free with an input budget of 0 to 20 ns
on scan_clk (doc/plan.rst, Scan timing), and the functional inputs get their
functional budgets on scan_clk. All runs below used 8 threads and the sign-off's
``--only sdc,constrained,exceptions,slack,clocks,electrical`` with their own
``--out``.

x1: the new SDC on r23
----------------------

Setup passed, with scan_en as the worst shift path (4.194 ns at ss), and two
checks failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/ff_n40C_1v95: -0.031812 ns (at least 0), scan_en to
         gen_bank[7].u_store_bank.stage_port0_line[5]$_DFF_P_/SCE; 1 of 48134 endpoints miss

Placement's repair had turned scan_en into a tree of 816 inverters and buffers,
23 stages deep on its longest branch (13.7 ns at ss), and left one scan flop of
bank 7's input stage on the port net itself. With scan_en held constant neither
the port buffer nor that flop's hold had been looked at. The functional capture
paths on scan_clk passed setup and hold at every corner.

s1: a balanced tree after the clock trees (not kept)
----------------------------------------------------

A script in the clock-tree stage removed the 816 cells and built a tree of a
buffer at the pin, 13 region buffers and 570 leaf buffers for groups of up to
32 of the 16,722 pins (scan flops and every gate copy). The sign-off subset
passed (x2), but the flow's later repairs, which do not time scan_en, shrank
the region buffers and hung slew buffers behind them, so the tree ended at
7.7 ns at ss, not the 2 to 3 ns planned. Worse, routing moved one region of
the register tree: the regions ended at 3.572 to 3.962 ns before the routed
balance against 3.568 to 3.912 ns in r23, the balance had to follow, and the
clock report failed::

    FAIL insertion on clk_smp 4.065 ns over 4.0 ns at gen_bank[7].u_store_bank.stage_port0_line[2]$_DFF_P_/CLK

The insertion limit rests on a routed growth that the balance can only follow
(design review P2), so the tree was taken out rather than traded against it.

r24: a port buffer in the ECO
-----------------------------

The ECO stage now puts a sky130_fd_sc_hd__buf_4 beside the scan_en pin, which
takes every load of the port net, and its hold repair sees scan_en through the
new SDC. Everything before the ECO is r23's, line for line, and so is the clock
report. x3 on r24 passed all six checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (w12, old SDC)
     - x1 (r23, new SDC)
     - r24 (x3)
   * - shift setup at ss (ns)
     - 9.700
     - 4.194 (scan_en)
     - 4.383 (scan_en)
   * - shift hold at ff (ns)
     - 0.095
     - -0.032 (scan_en)
     - 0.095 (scan_en: 0.16 on the views)
   * - port_buffers
     - pass (scan_en constant)
     - fail
     - pass
   * - func setup at ss, hold at ff (ns)
     - 0.773, 0.095
     - 0.773, 0.095
     - 0.773, 0.095
   * - timed endpoints
     - 63,000
     - 79,764
     - 79,764

The timed endpoints rose by the SCE pins, the gate test enables and the
functional D paths that the shift mode now times; ``--record`` renewed them and
the exception count (10 to 8, two case analyses fewer) in runs/signoff.csv on
r24.

Models
------

``make views`` now writes a model for each mode and corner, and the read-back
compares each arc with the block's own timing. The first comparison of the func
model at ss (r23's views) missed by up to 0.34 ns at the outputs. With the
derates taken off the block, its outputs agreed with the model within 0.01 ns,
while its inputs' setup and hold then differed by about 0.37 ns: the model
writer derates the setup and hold arcs and not the clock-to-output arcs. An
open-source timer's model writer, tried on the same files, left the derates out
of every arc. The check therefore derates the clock-to-output arcs as the chip
must (doc/integration.rst, Views). A second miss of up to 0.29 ns came from the
check itself: the models count an output's own wire capacitance in their load
index, up to 0.128 pF on rb_data, so the block is timed with no outside load
against the first load entry. With both, the four models of r24 agree with the
block within 0.013 ns over 298 func and 316 shift arcs.

Not done: the models were compared at no clock transition and no outside load
only, and rst_n's arc in the func model, which comes from a maximum delay and
not a clock, was not compared.
