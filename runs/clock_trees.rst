Clock trees and the insertion-delay target
==========================================

The trees are built as the plan draws them. One clkbuf_16 beside the clk_smp
port drives a double-width trunk up to a clkbuf_8 at the die centre, which
clocks the two dividers and, through a delay cell, the clk_smp mux. The tree
builder then makes one tree behind each hub mux, with a skew bound of 0.3 ns
and copies of clock gates near their registers. After the trees, a delay cell
behind each earlier mux brings its domain's mean register arrival to within
0.1 ns of the latest domain. The SRAM clock pins hang on the register trees.

Run f1 is the layout at commit 377f648 (``make final``, 8 threads). Its clock
report (``make check-clocks``: extracted with the maximum RC rules, 5% derate,
the hub's clock-source registers left out) gives:

.. list-table::
   :header-rows: 1

   * - domain
     - sinks
     - early min (ns)
     - late max (ns)
     - skew within (ns)
   * - clk_smp
     - 3301
     - 4.580
     - 5.298
     - 0.718
   * - clk_h
     - 8489
     - 4.512
     - 5.353
     - 0.841
   * - clk_q
     - 1318
     - 4.518
     - 5.317
     - 0.798

The requirement is 4.0 ns from the clk_smp port to any sink at ss with OCV, so
the target is missed by 1.35 ns. Skew within a domain (late max less early
min, with no credit for the common path) is over the 0.6 ns limit in all three
domains, and the worst skew on a path between domains is 0.746 ns (clk_smp to
clk_q) against 0.7. At ff every figure passes: insertion 1.91 ns at most, skew
0.29 ns within and 0.29 ns between domains.

Where the time goes
-------------------

The clock path to the window's stop register (clk_h), at ss without derate,
splits into the trunk (port, clkbuf_16, clkbuf_8: 0.84 ns), the hub (divider
clock to output and mux: 1.08 ns) and the tree (2.82 ns through 13 cells). The
plan budgeted 0.45, 1.1 and 2.25 ns. The clk_h tree has 8,488 sinks; the
registers of one line-buffer slot alone spread over 1.3 x 1.0 mm, and the tree
builder reaches them through 13 to 15 levels of about 0.2 ns each. The clk_smp
domain, whose tree is shallower, is padded by the hub delay cell and a balance
cell (1.5 ns together) to land with the divided domains.

Attempts
--------

Each attempt was judged at the clock-tree stage, with placement parasitics,
by the tree builder's latency figures and the mean register arrivals that the
balance step prints.

.. list-table::
   :header-rows: 1

   * - run
     - change against f1
     - clk_h tree latency (ns)
     - clk_h depth
     - means smp / h / q before balance (ns)
   * - f1
     - none
     - 2.96 to 3.04
     - 13 to 15
     - 4.40 / 4.94 / 4.63
   * - t1
     - every clock gate with more than 48 registers copied, its registers split
       by location into groups of 48 behind their own copy (247 copies)
     - 3.51 to 3.70
     - 12 to 15
     - 4.26 / 5.60 / 5.11
   * - t2
     - tree buffers clkbuf_16 only, 500 um between tree cells
     - 3.98 to 4.21
     - 11 to 14
     - 5.70 / 6.02 / 5.62
   * - t3
     - t1 and t2 together
     - 4.35 to 4.55
     - 12 to 15
     - 5.03 / 6.42 / 6.06
   * - t4
     - tree cells clkbuf_8 and clkbuf_16 only
     - 3.77 to 3.89
     - 9 to 12
     - 5.13 / 5.75 / 5.43
   * - t5
     - 1000 um between tree cells
     - 2.96 to 3.04
     - 13 to 15
     - 4.40 / 4.94 / 4.63
   * - t6
     - own trees instead of the tree builder's: gates copied for at most 24
       registers, clkbuf_8 leaves over at most 24 registers within 200 um, four
       levels of four clkbuf_16 branches from the hub
     - up to 4.64
     - 6
     - 4.95 / 5.42 / 4.69

t1 tested whether the large gated subtrees set the depth: the slot gates drive
772 registers each, and the latest clk_h sinks sat six levels below a slot
gate. With the gates copied next to their registers the depth stayed the same
and the latency rose, so the depth comes from the spread of the sinks, not from
the gates. t2 and t4 tested whether weak cells in the upper tree cost levels:
strong cells alone made fewer levels in t4, but each level was slower, and
latency rose. t5 showed that the spacing limit is not what binds. t6 tested whether
fewer, stronger levels beat the tree builder: each clkbuf_16 level drove 0.2 to
0.5 pF of branch wire and took 0.65 to 1.0 ns at ss, against about 0.2 ns for
the tree builder's short stages, and the stage stopped at its legality check
besides. None was kept, and f1 is the best tree.

An earlier series of tree trials, whose logs were not kept, fixed the parts of
the structure that f1 has: the hub moved back to the die centre after
placement, the trunk with its own buffers outside the tree builder, the SRAM
clock pins on the register trees, and the balance cells behind the muxes.

What is left
------------

These trials were one family: the tree builder's settings and one own tree of
the same kind over the same placement. The closure round that followed
(clock_closure.rst) changed the clock report's measurement, made three
structurally different attempts and routed the best, and supersedes the
conclusions here.
