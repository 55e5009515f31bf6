Bachata-WPE plan
================

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays segments out of an on-block store of
16 KiB at four 16-bit samples per clk_smp cycle (360 Msample/s at 90 MHz). The
generator ASIC holds two of them, one for each output channel, between the
deep-memory controller on the west and the DAC interface on the east. The block
is hardened flat in sky130hd as one level, ``wpe``, with top module ``wpe``.
The port-level behaviour is in the interface document; this plan gives the
microarchitecture, the floorplan and the clocking, and derives their sizes and
margins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - units
   * - clk_smp
     - port
     - 11.1 ns
     - fill parser, readback, trigger pipe, sample FIFO, output stage
   * - clk_h
     - clk_smp root through the clk_h gates, every second pulse
     - 22.2 ns, high 5.55 ns
     - line buffer, window, token decoders, sample packer
   * - clk_q
     - clk_smp root through the clk_q gates, every fourth pulse
     - 44.4 ns, high 5.55 ns
     - write gatherer, link table, sequencer, read control, store banks
   * - clk_q_sram
     - clk_smp divided by 4 in the hub
     - 44.4 ns, high 22.2 ns
     - the clock pins of the ten SRAMs, nothing else
   * - scan_clk
     - port
     - 40 ns
     - every register in the shift mode

The clock hub (wpe_clock_reset) sits at the die centre. It holds the reset
synchronizer, the reset-capture register, the phase registers of clk_h and
clk_q, the SRAM clock divider and two scan clock muxes, one for the register
root and one for the SRAM branch.

Since revision 3 both divided register clocks are made by gating. Every clk_h
register sits behind a clock gate (wpe_phase_gate, cell u_phase_cell) and every
clk_q register behind a clock gate (wpe_q_gate, cell u_q_cell), each an sdlclkp
whose clock is the clk_smp root. A gate's enable is its register group's own
enable ANDed with the phase enable of its clock, and registers without a group
enable sit behind a gate that follows the phase enable alone. ``h_enable`` is
high in the clk_smp cycle that ends on a clk_h edge, and ``q_enable`` in the one
that ends on a clk_q edge. clk_h and clk_q therefore rise on the same clk_smp
edges as in releases 1.0 and 1.1, each with a 5.55 ns high phase, and no clk_h
or clk_q register uses a falling edge. The SDC defines clk_h and clk_q at the
outputs of these gates and of the copies that the flow makes of them, found by
the cell name, which the copies keep as a prefix. The other clock gates (u_cell
in wpe_clock_gate) pass clk_smp.

The divider is kept for the SRAMs alone, because they give read data after the
falling edge and need a 22.2 ns half cycle. It is clocked from the trunk and
drives its scan mux, whose output is the generated clock clk_q_sram (divide by
4, 50% duty). The ten SRAMs' clock pins are its only loads.

- rst_n enters a two-register synchronizer on the clk_smp root (asynchronous
  assert). The reset-capture register samples its output, and the divider and
  the phase registers reset synchronously from it. With E0 the first edge at
  which rst_n is sampled high, the synchronizer releases after E1 and the
  capture register after E2. Both phase registers are set on E2, the last edge
  that sees the capture register asserted, so the first clk_h and clk_q pulses
  and the first clk_q_sram rising edge all come at E3. The divider toggles on
  the edges at which ``h_enable`` is high.
- The reset-capture register, the phase registers and ``q_follow`` (below) hang
  from matched leaves of the register tree like every other clk_smp register,
  are in the scan chains and count in the clk_smp population. Their outputs
  change only after the gates' clock pins, which lead their registers by the
  gate delay, have risen, so hold at the gates stays positive. The divider is
  the one clock-source register: it is clocked from the trunk, left out of the
  scan chains and of the skew population, and timed with propagated clocks.
- clk_h and clk_q are stopped while the capture register is asserted, so the
  domain resets are stretched in the clk_smp domain. One domain reset register
  for each domain holds its reset for 12 clk_smp cycles past E3. It changes on
  E14, the clk_smp edge before the clk_q edge E15, which is neither a clk_h nor
  an SRAM clock edge, so E15 is the first edge to see it released. Every domain
  sees at least two of its own edges with its reset asserted. The domain resets
  are asserted on the edge at which the capture register is first seen high,
  the same edge at which the divider is held low, so they never change on a
  rising SRAM clock edge either.
- The ports are gated by the synchronizer's output and a register,
  ``port_open``, that follows it while no domain reset is asserted. While the
  gate is closed, fill_ready, rb_valid and smp_valid are 0, and rb_data,
  smp_data and smp_marker with them. The synchronizer alone would not do: a
  pulse of rst_n between two clk_smp edges releases it at E1, one edge before
  the domain resets have cleared the port registers of the fill parser and the
  output stage. With the register, the gate opens on the edge after the domain
  resets fall, after a pulse of any width and wherever it falls.
- The soft reset is made in the hub as well. A write of SOFT_RESET starts a
  count of 12 clk_smp cycles, and the three domain soft-reset registers change,
  on assertion and on release, only on the clk_smp edge before a clk_q edge, as
  the domain resets are released.
- Phase signals. The hub gives ``smp_phase[1:0]`` in the clk_smp domain, 0 in
  the clk_smp cycle that starts at a clk_q rising edge, and ``h_phase`` in the
  clk_h domain, 0 in the clk_h cycle that starts at a clk_q rising edge. Units
  that take data across a domain boundary use them to take each transfer once.
- In the shift mode scan_en opens every gate, and scan_clk reaches every
  register through the root mux. The SRAM mux takes scan_clk through a gate that
  follows ``q_enable``, which scan_en opens as well. In the capture mode
  (scan_mode at 1, scan_en at 0) that gate passes every fourth scan_clk pulse,
  with the clk_q gates, so that the SRAMs keep step with the clk_q registers.
- The divider is not scanned and the phase registers are, so after a shift, or
  after capture, the two disagree. Functional operation after scan needs rst_n,
  which realigns them (interface, Reset and clocks). The exit order is rst_n
  low, then scan_en and scan_mode low with clk_smp stopped, then clk_smp, then
  rst_n high.
- The divider's clock pin is a clk_smp sink on the trunk, about 2.9 ns ahead
  of the registers on the tree, and is left out of the clk_smp skew figure.
  Its only output is the SRAM clock, so no data path leaves it. The paths into
  it, from the reset-capture register and ``h_enable``, are timed with
  propagated clocks: their capture is early against their launch, which gives
  setup about 8 ns of slack and hold the launch delay as margin. Balancing it
  with the tree would put the SRAM pins near 5.7 ns.

Every path between clk_smp, clk_h, clk_q and clk_q_sram is timed, with no
exception. A group enable launched on clk_h or clk_q reaches its gate's latch,
which the clk_smp root clocks, at the next clk_smp edge, 11.1 ns after launch.
A multicycle of two (clk_h) or four (clk_q) with hold at the launch edge would
be correct there, since the phase enable holds the gate shut at the edges
between, but the paths meet the single cycle, so none is set.

SRAM inputs. In a zero-delay simulation of the RTL or of a netlist,
clk_q_sram rises behind its divider register, a delta or more after the gated
clk_q registers have taken the same clk_smp edge. An SRAM model would then
sample what those registers launched on that edge, where the layout gives it
the values from before. Each store bank and the link table therefore copy their
SRAM inputs into an input stage (``stage_*`` registers behind a clk_smp gate)
on the clk_smp edge after each clk_q edge, enabled by the hub's ``q_follow``.
The SRAM inputs then change only between SRAM clock edges, 11.1 ns after one and
33.3 ns before the next, in simulation as in the layout. The SRAM still takes
each access on the same clk_q edge as before, so the latency does not change,
and hold into the SRAM inputs has most of a clk_q cycle. The stage costs 507
registers. The port-0 select still takes the domain reset and scan_en directly,
so that the store is kept while either is asserted.

Every gated clock, clk_h and clk_q alike, and the root itself rise in the
active region of a time step through cell models that hold no register, so in
zero-delay simulation every register on the tree samples before any register
output moves, whatever the number of cells in front of it. Only clk_q_sram
comes from a register, which is why the SRAMs need the input stage. In revision
2 clk_q still came from the divider, and a clk_q register could see what a
clk_h register launched on a shared edge. The one signal that crosses from clk_h to
clk_q, the window's count of released lines, still changes only on the
clk_h edges between clk_q edges: releases on a shared edge are held for one
clk_h cycle, and read control sees them at its next edge in either order, as it
does in the layout. Signals from clk_smp to clk_h change only on edges that are
not clk_h edges (the domain and soft resets) or are sampled with the margin of
the FIFO's almost-full level, so either order serves there too.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - role
   * - wpe_clock_reset
     - clk_smp
     - clock hub, phase enables of clk_h and clk_q, SRAM clock divider, scan clock muxes, reset synchronizer, domain and soft resets, phase signals
   * - wpe_fill_parser
     - clk_smp
     - fill port, packet decode, mode and status registers, readback response
   * - wpe_write_gather
     - clk_q
     - gathers fill words into bank writes on port 0; link-table writes and reads on port 0
   * - wpe_link_table
     - clk_q_sram
     - two 256x32 SRAMs, one 64-bit entry per address, with their input stage
   * - wpe_sequencer
     - clk_q
     - walks entries, repeats, markers, trigger-wait flags, line address stream
   * - wpe_read_control
     - clk_q
     - one line read per clk_q cycle on port 1 of all eight banks, gated by line-buffer space
   * - wpe_store_bank (x8)
     - clk_q, clk_q_sram
     - one 512x32 SRAM each, its port-1 address register and its input stage
   * - wpe_line_buffer
     - clk_h
     - captures the 256-bit read bus, holds eight lines with token starts and sample counts
   * - wpe_window
     - clk_h
     - two-line window, byte pointer, group boundaries
   * - wpe_token_decoder (x DECODERS)
     - clk_h
     - expands one token into samples
   * - wpe_sample_pack
     - clk_h
     - delta sums, run fill, 8-sample groups, 128-bit transfer register
   * - wpe_sample_fifo
     - clk_smp
     - 64-bit words with markers and hold tags, 32 deep
   * - wpe_trigger_pipe
     - clk_smp
     - carries the trigger from the west edge to the output stage
   * - wpe_output_stage
     - clk_smp
     - start and trigger hold, east port registers

SRAMs, clock gates, clock muxes and synchronizers are instantiated through the
wrappers wpe_sram_512x32, wpe_sram_256x32, wpe_clock_gate, wpe_phase_gate,
wpe_q_gate, wpe_clock_mux and wpe_sync. DECODERS is 8, which the requirements allow between 6 and 10; see
Decoder count.

Unit boundaries
---------------

The store side (clk_q) and the playback side (clk_h and clk_smp) meet at these
signals.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - line_data[255:0]
     - banks, port 1
     - line buffer
     - bank b on bits 32b + 31 to 32b, valid after the clk_q_sram falling edge
   * - line_valid
     - read control (clk_q)
     - line buffer
     - line_data is valid in this clk_q cycle; taken at the clk_h edge that ends it (h_phase 1)
   * - line_slot[2:0]
     - read control
     - line buffer
     - slot that the line goes to
   * - line_first
     - read control
     - line buffer
     - first line of a pass, with line_info valid
   * - line_info
     - read control
     - line buffer
     - coded, sample blocks, markers, trigger wait, start, last of playback
   * - lines_released[3:0]
     - window (clk_h)
     - read control
     - count of freed slots, modulo 16
   * - front_done
     - sequencer (clk_q)
     - output stage
     - every line of the playback has been issued and read
   * - seq_entry[7:0], seq_busy
     - sequencer
     - fill parser
     - status
   * - back_status
     - output stage (clk_smp)
     - fill parser
     - PLAYING, ARMED, WAIT_TRIGGER, UNDERRUN, TRIGGER_EARLY

Playback pipeline
-----------------

1. The sequencer fetches an entry when playback reaches it, and prefetches the
   next entry while the current entry's last pass is read, so that passes join
   with no gap. A segment is at least two lines long for that. PLAYING falls
   with the last word, while the last pass of a coded segment may still be
   issuing its padding lines. A START in that time waits in the sequencer, which
   then makes the next line of that pass its last, because no word is left in
   it. A START that finds the sequencer idle, also in the cycle after the pass
   has ended on its own, starts at once. The START entry goes with the START,
   so later writes to START_ENTRY do not change it.
2. Read control issues one line read per clk_q cycle while the line buffer has
   room for every line already in flight. A slot is busy for four clk_q cycles
   from issue to release, so eight slots give four for that loop, two for the
   window and two of lookahead. The decision is registered into eight per-bank
   address and enable registers placed beside each bank's port 1 pins. The FIFO
   stops the window, the window stops freeing slots, and read control stops
   issuing: that is how backpressure reaches all eight bank read enables.
3. Read data leaves each bank after the clk_q_sram falling edge and is captured by
   clk_h at the next clk_q rising edge, which gives the 256-bit bus a 22.2 ns
   half cycle.
4. One stage ahead of the window, each line in the buffer gets its token-start
   flags and a running sample count for each byte, for each of the three offsets
   at which a token from the previous line can end.
5. The window loop runs in one clk_h cycle. It only selects the entry offset,
   finds the byte at which the running count passes 8 samples, and updates the
   pointer and the run remainder. Groups that only continue a run read no byte.
   Once the pass's last line has been released with the run's token, they go
   without a line in the ring and take their fields from the pass, since in the
   last entry of a playback no further line comes.
6. The decoders extract their tokens in the next stage, and the packer forms the
   samples (delta prefix from the last sample of the previous group) into groups
   of eight.
7. The 128-bit group register on clk_h is captured by clk_smp registers at the
   FIFO input in one 11.1 ns period.
8. The FIFO's almost-full flag stops the window with room left for every group
   already in flight.

Sizes and margins
-----------------

Rates. The store delivers one 32-byte line per clk_q cycle, which is 16 bytes
per clk_h cycle, and the transfer carries one 8-sample group per clk_h cycle.
Both equal the output rate of 4 samples per clk_smp cycle. The FIFO therefore
never refills while playing, and every clk_h cycle of playback must give exactly
one group. Raw data needs exactly the store's rate (16 bytes a group).

Line-buffer slots. A slot is busy for four clk_q cycles from issue to release:
the address register, the SRAM access, the capture and the first window cycle
that can free it. Four slots cover that loop, the window holds two lines (a
token can cross a line end), and two more give 64 bytes of lookahead. Eight
slots it is.

Coded rate bound. With nothing read ahead, a group that needs more than 16
bytes has to borrow from the lookahead. Over any run of consecutive groups the
bytes read may exceed 16 per group by at most the 64 bytes of lookahead, which
is the bound in the interface. No finite buffer can promise more, because a
coded segment that opens with a literal burst right after a raw one asks for
more bytes than the store delivers, with nothing read ahead. Coded sample counts
are whole blocks of 16 samples, so that a coded segment at 16 bits a sample or
fewer, padding included, never needs more lines than the store delivers in its
playing time. Because the bound relies on a full buffer, every playback starts
from one: the first word is held until the block is armed.

Decoder count. A group of 8 samples holds at most 8 tokens, since every token
gives at least one sample. With D decoders and D below 8, a cycle of short tokens
gives fewer than 8 samples and no later cycle can give more, so full rate needs
D = 8. More decoders are never used. DECODERS is fixed at 8, and the window
rejects other values at elaboration.

Window loop. The clk_h period is 22.2 ns. Setup uncertainty takes 0.67 ns, the
5% derate about 1 ns on a 20 ns path, and the scan flop's clock-to-output and
setup about 0.9 ns, which leaves about 19.5 ns. The loop is budgeted at 15 ns at
the slow corner, because it can't be pipelined: the next window position depends
on it.

Group transfer. The 128-bit group register on clk_h is captured at the FIFO
input by clk_smp one clk_smp period later. The path has 11.1 ns less 0.33 ns of
uncertainty and the skew between the divided and the undivided trees (at most
0.7 ns after derate). Both registers are placed within 100 um of each other, so
the path is a register, a short wire and the FIFO's write mux.

Read bus. The eight banks deliver read data after the clk_q_sram falling edge, and the
line buffer takes it with clk_h at the next clk_q rising edge. The bus gets a
22.2 ns half cycle, less the SRAM's access time (typical view, 10% derate) and up
to 1.65 mm of wire from the far bank to the line buffer in the east band.

Trigger latency. trig_in is registered at the west edge, passes a register at
the die centre and reaches the output stage, which releases the held word into
the east port registers. All four stages are on clk_smp, so the latency is 4
clk_smp cycles on every clk_q phase, against the limit of 8. Each stage has a
whole clk_smp period for about 1.1 mm of wire.

Start and trigger holds
-----------------------

The output stage holds the first word of every playback, and the first word of
every pass that begins a trigger-wait entry. While a word is held, the pipeline
keeps running until the FIFO's almost-full flag stops the window. The window then
frees no slots, read control fills the line buffer and stops, and the block is
armed. A playback shorter than that is armed once the sequencer has finished and
the pipeline has drained into the FIFO. The pop that brings a held word in takes
the FIFO below almost-full, and the window runs again until the FIFO and the
line buffer have refilled, so the block stays armed from the first cycle it is
armed for a word until that word is released. At a start without trigger wait the held
word leaves as soon as the block is armed. At a trigger wait it leaves on a
trigger, four cycles after trig_in is sampled.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for a starting utilization
of 45%: the scan-flop cell area, the taps and the ten macros over the core
area. The data flow runs from west to east.

- The fill, readback and trigger pins are on the west edge, the sample port on
  the east edge, and clk_smp, rst_n and the scan pins in the middle of the south
  edge. Each group takes the middle third of its edge. Pins are on met3 on the
  west and east edges and on met2 on the south edge.
- The eight banks stand in two columns of four around the die centre, all in
  the N orientation, with a 150 um channel between the columns for the hub and
  the trunk and 73 um between the rows. Each top edge lies 0.8 um above a
  multiple of 6.9 um, where the read-data pins route cleanly.
- The two link-table SRAMs stand west of the banks, 160 um away, near the fill
  parser and the sequencer.
- The line buffer, window, decoders, packer, FIFO and output stage fill the
  east band between the bank columns and the east edge, so that the 256-bit
  read bus and the 128-bit transfer stay short.
- Soft blockages over the channels between the SRAM rows and a density cap in
  the central channel keep the logic out of the SRAMs' pin mouths, where the
  read buses cross.
- Signals are routed on met1 to met4. met5 carries only the power straps.

Clock trees
-----------

Release 1.0 (run r2) missed the 4.0 ns insertion limit at 5.168 ns with the
clk_h and clk_q dividers in series with the trees, and release 1.1 (run r5,
revision 2) at 4.586 ns with clk_q still divided: the clk_q registers sat behind
trunk buffer, divider and mux (1.38 ns), the clk_smp tree carried a 0.54 ns
delay cell in the hub to match them, and the routed balance lifted every leaf
of both trees to the latest sink. Revision 3 builds one register tree. The
list below is revision 3 as released in 1.2; release 1.3 keeps its structure
and changes its leaf groups, repeaters and balance for power (Clock power
construction, below).

- Trunk. The clk_smp port is on the south edge at the midpoint, 1.08 mm below
  the hub at the die centre. A clkbuf_16 beside the port drives the trunk on a
  rule of double width and spacing to the root mux (mux2, sized by the flow)
  and to a clkbuf_2 that drives the SRAM divider alone.
- Register tree. Three root cells (clkbuf_16) at the hub split the region
  branches between them by angle. Each region branch (clkbuf_16, with a
  repeater on branches over 1.6 mm) drives its wire to the region and the taps
  there, and each tap (clkbuf_16) drives its wire to a cluster of up to 16 leaf
  drivers within 500 um. A region holds up to 8 clusters within 1 mm. The
  leaf drivers are the clock gates, copied so that each copy (sdlclkp_4) drives
  at most 10 registers within 100 um, and a clkbuf_8 for each such group of
  ungated registers. Below the mux a register sits four stages deep (root,
  region branch, tap, leaf driver) or five with a repeater, and one gate level at
  most lies between the root and any register.
- SRAM branch. The divider feeds the SRAM mux, which drives one root cell
  (clkbuf_16) at the hub. Each SRAM clock pin has a tap of its own at the pin,
  with a repeater on branches over 1.6 mm, so a pin is two or three stages below
  the mux.
- Rules. The upper tree (root to taps) and the whole SRAM branch get double
  width and spacing, and the router keeps clock nets that reach no register pin
  on met3 and met4. Clock estimates before routing take met3 and met4.
- Balance at the clock-tree stage. Delay cells in front of the earlier taps and
  leaf drivers bring them to within 0.15 ns of the latest register, and the
  leaf drivers of registers that exchange data with an SRAM to within 0.08 ns.
  The latest register stays where it is. Each SRAM tap is brought to 0.25 ns
  before the mean arrival of the registers that exchange data with its port, by
  delay cells and a smaller tap.
- Routed balance. After detailed routing, on extracted wires, three routed
  passes bring the leaf drivers to within 0.03 ns plus the smallest delay cell
  of the latest, bring the SRAM registers' leaves together at their own latest,
  and move each SRAM tap to 0.04 ns before its registers' mean.
- The tree builder keeps the tree as built (-keep_tree), the repair leaves the
  clock cells and gate copies alone, and an electrical repair buffers the gate
  copies' enable nets before timing repair.

The 128-bit transfer from clk_h to clk_smp, every path between the three
register domains and every path in one domain share the tree down to the mux,
and pairs in one region share it down to their region branch.

Measurement. The project's clock report (``make check-clocks``) reads the
routed database with each corner's extracted parasitics and the constraints'
derates (0.95 early, 1.05 late):

- Insertion delay is the late arrival, with derate, from the clk_smp port to
  every register, latch and SRAM clock pin. The SRAM pins count in clk_q. The
  phase, follow and reset-capture registers count in clk_smp, and the report
  fails if they are missing. The divider is the one register left out.
- Skew within a domain is one figure: the latest late arrival less the earliest
  early arrival over all of the domain's sinks, less the credit for the clock
  path that every one of them shares.
- Skew between domains is taken for each launch and capture pair on every timed
  path between two domains, the SRAM pins included, each less the credit up to
  the last driver that the pair shares.
- The SRAM window: for each SRAM port, the pin's late arrival against the mean
  of the registers that exchange data with it (its input stage, the registers
  that take its read data and the domain reset), within 0.10 ns, and the spread
  of those registers, at most 0.15 ns. The window is the aim of the clock-tree
  stage and the routed balance, not a limit. It is the allocation that shows
  the skew limits reachable for pins that share only the trunk with their
  registers, and the report marks a port that misses it. The criteria are the
  specification's limits: the SRAM pins count in clk_q and in every pair that
  they launch or capture, and the sign-off times setup and hold at every SRAM
  pin with OCV and the SRAM derate.

Budget. At ss with the late derate, against the 4.0 ns insertion limit. The
stage delays are the slow corner's, measured by ``make clock-cells``
(scripts/clock_cells.tcl) at the loads that the flow builds: the chain "register
tree" and "register tree, repeated branch" for the registers, "sram branch" and
"sram branch, repeated" for the SRAM pins.

.. list-table::
   :header-rows: 1

   * - segment
     - registers (ns)
     - SRAM pins (ns)
   * - trunk, port to hub
     - 0.52
     - 0.52
   * - hub
     - 0.44 (root mux, mux2_8)
     - 1.32 (clkbuf_2 0.32, divider 0.67, mux 0.33)
   * - tree to the leaf driver
     - 1.71 to 2.08 (root cell 0.36, region branch 0.72, or 0.52 and 0.64 with
       its repeater, tap 0.63), three or four stages
     - 1.06 to 1.54 (root cell 0.41, tap 0.65, or repeater 0.55 and tap 0.57),
       two or three stages
   * - leaf driver
     - 0.51 (sdlclkp_4, 10 registers)
     - none
   * - total before balance
     - 3.18 to 3.55
     - 2.90 to 3.37
   * - routing growth, measured (runs r6d to r14)
     - 0.32 to 0.48
     - set by the registers' means
   * - clock-tree stage target
     - 3.40 or less
     - the registers' mean less 0.25
   * - routed total, run r19
     - 3.93 (clock-tree stage 3.53)
     - 3.65 to 3.84

The growth measured in the routed trials is 0.32 to 0.48 ns, so with 0.2 ns of
reserve the clock-tree stage would have to end at 3.32 to 3.48 ns. The
structures tried end at 3.43 to 3.53 ns, and r19 ends at 3.53 ns there and at
3.93 ns routed: the limit is met with 0.07 ns, not 0.2 ns, of reserve. The SRAM
pins are balanced to the mean of the registers that exchange data with them,
so their insertion follows the registers', and a pin that routing leaves late
cannot be hastened: the clock-tree stage therefore aims them 0.25 ns early, and
the routed balance delays them back.

Within a domain the credit covers the trunk and the mux, and derate acts on
about 2.5 ns below it: 0.05 x (2.5 + 2.5) = 0.25 ns of the 0.6 ns limit, which
leaves 0.35 ns for the spread of the leaf groups. The smallest delay cell adds
about 0.27 ns in place, so the routed balance brings the leaves to within 0.03
ns of that below the latest. For an SRAM port the pin and its registers share
only the trunk, so derate takes about 0.30 ns, and the pin within 0.10 ns of the
mean and the registers within 0.15 ns give 0.55 ns, inside both limits. A port
that misses the window can still meet them, which the clock report shows per
pair.

The results, with the routed growth and the SRAM window of each run, are in
runs/clock_revision3.rst.

Clock power construction
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's tree met every limit, but its clock network drew 42.3 mW of the
block's 99.4 mW on the workload (typical, estimate). By part, 11.8 mW went to
the 291 taps (clkbuf_16), 10.9 mW to the 3,269 leaf gates (125 gates of the RTL
and 3,144 copies, sdlclkp_4, 4.0 registers each on average), 10.5 mW to 2,260
delay cells and 7.1 mW to the root cells, region branches and repeaters
(runs/clock_power.rst). The delay cells made up for one cause: every region
branch had the same clkbuf_16 driver, so a region 69 um from the hub reached its
taps 1.03 ns before one at 2.2 mm, and the tree balanced that at its taps and
leaves, where there are thousands of cells, and again after routing, which
moved the regions apart by a further 0.14 to 0.45 ns. The RTL, outline, pins
and macros stay as frozen. The tree is built as follows, in this order.

- Leaf groups. Registers within 1,200 um (Manhattan) of the hub reach their leaf
  driver early, and take groups of up to 12 registers within 150 um. Farther
  registers keep groups of 10 within 100 um, since their leaf delay is on the
  latest path.
- Repeaters. Register-tree branches over 1,150 um get a repeater (1,600 um
  before), so that no branch ends with a slew over about 0.4 ns at ss. The
  longest branch (2.2 mm) still has one repeater. The SRAM branch keeps 1,600 um.
- Clock wire estimate. Before routing, clock wires on met3 and met4 are taken at
  1.3 times the platform's capacitance. On r19 this brought each region's
  estimated latest register to its routed value within 0.06 ns (one standard
  deviation), where the platform's figures left it 0.29 ns short on average.
- Legal places. The tree's cells and gate copies are legalized before any
  balance is timed, and each balance round is legalized before the next is
  timed: a delay cell's delay grows by 0.04 ns for the few microns of wire that
  legalization gives it. The latest register is printed after the last round,
  after the enable repair and after timing repair.
- Leaf split. A leaf driver whose registers see more than 0.19 ns of slew at ss
  on the estimate gets a second copy, which takes the half of its registers that
  lies farther along the group's longer side. The sign-off holds register clock
  pins to 150 ps at typical. Routed, ss reads 1.55 to 1.9 times typical, and the
  estimate before routing reads about a fifth below the routed slew, so 0.19 ns
  keeps the routed register pins under 150 ps. The limit does not apply to the
  gates' and buffers' own clock inputs.
- Sizing before delay. Each leaf driver that ends more than 0.08 ns before its
  tap's latest register goes down in size (sdlclkp_4, _2, _1; clkbuf_8, _4, _2)
  while it stays before that register and under the 0.19 ns leaf slew. Then the
  first cell of each region branch, and each tap, whose latest register ends
  more than 0.2 ns before the tree's latest goes down (clkbuf_16, _8, _4), and
  a step is undone if the cell then ends less than 0.1 ns before the tree's
  latest or its loads see more than 0.25 ns of slew at ss.
- Region balance. Each region branch whose latest register ends more than 0.10
  ns before the tree's latest gets delay cells in front of its first cell, where
  the slew from the root cell is sharp. A cell goes in only where its table
  delay fits in the gap less half the margin, in up to four legalized rounds,
  and a region that then ends past the latest has its last cell made one step
  smaller or removed. No delay cell goes in front of a tap, where the slew at
  the end of a long branch makes a delay cell's delay unpredictable.
- Leaf balance. Leaf drivers more than 0.15 ns plus the smallest cell before the
  latest register get a delay cell at the clock-tree stage, as before.
- Routed balance. After detailed routing, two region passes move whole regions
  both ways against the latest register of the regions without a delay cell:
  an early region gets a delay cell at its start (table delays taken 1.15 times
  over), and a region with a delay cell that routing left late has that cell
  made one step faster (down to a clkbuf_8) or removed. Then the three leaf
  passes of revision 3 work on what is left. The registers that exchange data
  with an SRAM are balanced to their own latest, but never to less than the
  tree's latest less 0.20 ns, since the skew limits need every register within
  about 0.3 ns of the latest.

Insertion. The construction does not speed up the latest paths, the far
regions with a repeater, and balances every other region up to them. At ss with
the late derate, routed (r23, make clock-branches), those regions' branches
start at 1.44 to 1.48 ns (trunk and root mux 1.05, root cell 0.39 to 0.43),
the branch with its repeater takes 1.16 to 1.26 ns, and tap and leaf gate 1.09
to 1.18 ns, so that their latest registers end at 3.81 to 3.83 ns. A region
balanced up to them at the clock-tree stage can still end later after routing:
in r23 one ended at 3.906 ns, the block's insertion, against the 4.0 ns limit.
The 0.2 ns reserve that the plan aims at (3.80 ns) is therefore not reached by
this construction, and would need faster far branches and a balance aimed
below them.

Skew. For clk_smp and clk_h the credit covers the trunk and the mux, about
2.86 ns lies below the mux, and the derate takes 0.095 x 2.86 = 0.27 ns of the
0.6 ns limit, which leaves 0.36 ns for the spread of late arrivals (0.905 of it
counts, since the earliest sink is taken early). For clk_q, whose SRAM pins
leave the tree at the trunk, the credit covers the trunk only, the derate takes
0.32 ns and the spread may be at most 0.30 ns. The leaf passes bring every
leaf within 0.03 ns plus the smallest cell (0.27 ns in place) of the latest,
and the partner floor keeps the SRAM registers within 0.20 ns, so the clk_q
figure is the tightest of the three and is judged on each routed run. The skew
figures and the SRAM window are those of the functional mode. In the scan
modes the SRAM pins take scan_clk through a gate and are about 1 ns earlier
against their registers, which setup and hold cover.

Power budget, typical, on the workload, from the parts that the construction
sets. The registers' and SRAMs' own power and the clock pins do not change.

.. list-table::
   :header-rows: 1

   * - part
     - r19 (mW)
     - aim (mW)
     - how
   * - leaf gates and gate copies
     - 10.9
     - 9.5
     - about 2,950 gates instead of 3,269, from the near groups
   * - cluster taps
     - 11.8
     - 10.0
     - smaller taps where the region is early
   * - balance and delay cells
     - 10.5
     - 5.5
     - about 60 region cells, 300 leaf cells at the clock-tree stage and 1,000
       after routing, instead of 2,260
   * - region branches, repeaters and root cells
     - 7.1
     - 7.5
     - about 20 more repeaters
   * - leaf buffers, SRAM branch, hub
     - 2.0
     - 1.5
     - larger ungated groups near the hub
   * - clock network
     - 42.3
     - 34.0
     - the release condition is 37.3 mW, release 1.1's figure

The SRAM window stays the aim. A buffer of its own for each group of SRAM
registers, sized in place, would give the finer step that the window needs, and
is not built here.

Power grid
----------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, with
met5 for power only. The met5 straps cross the macros and drop to each macro's
met4 supply pins. The block's supply pins are its met5 straps at the west and
east edges, where the IR analysis feeds the grid. Each SRAM is taken as 3 mW (an
estimate), and static drop is limited to 3% of the supply on each rail.

Test
----

- Modes: ``func`` runs clk_smp, clk_h, clk_q and clk_q_sram with scan_mode and
  scan_en held at 0. ``shift`` puts scan_clk on the register root and, through
  the scan gate, on the SRAM branch, with scan_mode at 1 and clk_smp held low.
  scan_en is not held in ``shift``. It is an input on scan_clk, so one scan_clk
  cycle is timed for the shift paths into SCD (scan_en at 1), the capture paths
  into D (scan_en at 0) and the settling of scan_en itself at every scan flop's
  SCE and every clock gate's test enable. The functional inputs keep their
  functional budgets on scan_clk, because a capture cycle samples them.
- Full scan, the SRAM clock divider and the rst_n synchronizer aside. Eight
  chains of about 1,700 flops, balanced and stitched by location. Every scan
  flop hangs from the one register tree, so no chain needs a lockup latch
  (sky130_fd_sc_hd__dlxtn, which the stitch inserts where a chain passes from
  one root to another). No chain ends on a synchronizer's first stage.
- With scan_mode at 1 and scan_en at 0 (capture), every register runs on
  scan_clk behind its gate, and register, link-table and store readbacks still
  work with clk_smp stopped. The divider does not follow the phase registers
  through a shift or a capture, so rst_n must be asserted before the functional
  mode resumes.
- Clock gates are sky130_fd_sc_hd__sdlclkp with the test enable on scan_en, one
  per register group with a common enable (each FIFO entry, each line-buffer
  slot, each bank's write registers, decoder stages, configuration registers).

Scan timing
~~~~~~~~~~~

We time capture in the shift mode instead of adding a third mode. Both modes
would hold scan_mode at 1 and put scan_clk on the same roots, so a capture mode
would only repeat the shift mode's paths with scan_en at 0, and the settling of
scan_en, which is a path from scan_en to SCE and to the gates' test enables,
exists only while scan_en is free. With scan_en free every register is timed as
if it captured on every scan_clk edge. In capture the clk_h gates pass every
second pulse and the clk_q gates every fourth, so that check is pessimistic
for clk_h and clk_q registers and exact for clk_smp registers and for hold. No
exception is set inside scan_clk.

The shift mode does not cover at-speed capture. The hub muxes give every root
scan_clk while scan_mode is 1, so a capture runs at 25 MHz and tests the
functional paths for logic faults only. Their speed is covered by the func
mode's timing at 90, 45 and 22.5 MHz, not by a test. The requirements name
scan_clk for shift only, so capture on scan_clk is a departure from them, kept
because the hub's muxes have selected on scan_mode alone since release 1.0 and
the RTL is frozen. Capture on clk_smp would need the muxes to select on
scan_mode and scan_en together.

scan_en comes from the chip's test controller, a register on scan_clk. Its
budget counts from the mean scan_clk arrival at the block's registers, as the
other port budgets do:

- Maximum 20.0 ns, half the scan_clk period. The block needs the rest: its own
  distribution of scan_en to about 13,600 SCE pins and 3,100 gate test enables
  (the buffer tree that placement's repair builds, about 14 ns at ss, see the
  integration notes for the figure of each release), the SCE setup time of
  about 0.45 ns, the setup uncertainty of 1.2 ns and the spread of the capture
  clocks about their mean. That leaves the chip a full half cycle to carry
  scan_en to both copies.
- Minimum 0 ns. scan_en must not change before the block's registers have seen
  the scan_clk edge that launched it, as for scan_in. The block's own hold at
  ff then covers its spread of capture clocks.

RTL freeze
----------

The RTL is frozen at commit 5c9a47a, the last commit that changed rtl/. Later
RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances after synthesis
     - 35,256
   * - cell area after synthesis
     - 426,787 um2
   * - cell area with scan flops
     - 508,672 um2
   * - macro area
     - 2,657,733 um2
   * - core
     - 3286.70 x 2192.32 um
   * - die (outline)
     - 3306.94 x 2214.08 um, 7,321,830 um2

The core holds the scan-flop cell area, the taps (about 74,700 um2) and the
macros at 45% utilization, with a width-to-height ratio of 1.5. The die adds a
margin of 10.12 um (22 sites) on the west and east sides and 10.88 um (4 rows)
on the south and north sides.

Revision 2 reopened the RTL at commit 152f7bd, for the clock report's miss of
the insertion limit in release 1.0 (5.168 ns at ss, run r2,
runs/clock_closure.rst). The change is confined to the clock hub and to the
clock pins of the clk_h units: the clk_h divider register and its mux gave way
to the phase register and the phase gates (wpe_phase_gate), and the clk_q
divider toggles on the phase enable. Port behaviour, reset release, trigger
latency and throughput are unchanged, and the locked testbench passes on the new
RTL. The outline stays as frozen. Synthesis of revision 2 (commit 4c2c637 and
the FIFO check change after it) gives 36,151 instances, 428,834 um2 of cell area
and 13,102 registers: the phase register and the window's three held release
bits are new, the clk_h divider is gone.

Revision 3 reopened the RTL at commit 28fbf2b, for the clock report's miss of
the insertion limit in release 1.1 (4.586 ns at ss, run r5,
runs/clock_revision2.rst). The clk_q registers, which sat behind the divider,
moved behind gates on the clk_smp root (wpe_q_gate) with the phase enable
``q_enable``, and the divider now drives the SRAM clock pins alone. The
reset-capture register moved from the trunk to the root, the hub's delay cell
is gone, and each store bank and the link table gained the SRAM input stage on
``q_follow``. In the scan modes the SRAM mux takes scan_clk through a gate that
follows ``q_enable``. Port behaviour, reset release, trigger latency and
throughput are unchanged, and the locked testbench passes on the new RTL.
Synthesis of revision 3 at commit cfafe12, the last that changed rtl/, gives
36,993 instances, 441,300 um2 of cell area and 13,611 registers (revision 2:
36,151, 428,834 um2 and 13,102; the sign-off counts 36,983 cells). The input stage
accounts for 507 registers, ``q_enable`` and ``q_follow`` for two more.

Functional ECO (release 1.4)
----------------------------

Revision 2 of the register map makes UNDERRUN and TRIGGER_EARLY
write-one-to-clear and changes ID to 0x5750_4502, so that firmware can clear the
flags between playbacks without the soft reset, which also stops playback. The
interface document gives the behaviour. The change is made as an ECO on release
1.3.1's routed database: the frozen RTL, bench and scripts stay as they are and
still rebuild that database, the RTL and test changes are patches in eco/ that
make applies to a copy in build/eco/src, and the ECO stage edits the released
layout.

Logic. The clear is decoded in the fill parser's word stage, beside START and
START_ENTRY, as a register write whose address is 2. One new register pair,
``status_clear[1:0]`` on clk_smp, takes bits 4:3 of that word and is 0 in every
other cycle. It resets with rst_smp, like the rest of the fill parser, and the
soft reset leaves it alone. It drives the flags in the output stage directly:
a flag is set when its event comes, else cleared when its bit of
``status_clear`` is 1, and the output stage's reset (rst_smp or soft_smp) wins
over both. No other register changes function, apart from bits 0 and 1 of the
readback data register, whose inputs hold the ID.

Order against readback. A STATUS word that transfers at edge n is in the word
stage after n, in ``status_clear`` after n + 1 and in the flags after n + 2. A
readback request behind it transfers at n + 1 at the earliest, reaches the
readback state machine after n + 2 and loads the readback data register at
n + 3 from the flags as they stand after n + 2. The clear therefore leads the
earliest readback by one cycle. A register added on the clear's way to the
flags, for timing or placement, would break this order, so none is allowed. An
event that sets a flag at n + 2 wins over the clear and is seen by the
readback, as the interface requires.

Resets. rst_n clears ``status_clear`` and the flags through rst_smp. A clear in
flight when the soft reset starts reaches flags that the soft reset holds
clear, and is lost with nothing to clear. The fill port accepts nothing during
either reset, so a clearing word can only follow it, and nothing holds
``status_clear`` in its first cycle after a reset ends.

Floorplan and timing. The fill parser sits in the west band (its word stage at
about x = 750 um) and the flags in the output stage at about x = 2,600 um. The
clear crosses 1.85 mm in one clk_smp period from a register to a flag's input
gate, as the flags' readback path already does in the other direction. With
11.1 ns less 0.333 ns of uncertainty and the 5% derate, about 10 ns is left for
a clock-to-output of 0.5 ns, two gates and a buffered 1.85 mm line, which takes
about 2 to 3 ns at ss. Hold is met by the wire on this path. The short path from
the word-stage registers into ``status_clear`` shares a clock leaf with them
and may need a delay cell at ff, which the ECO's hold repair gives.

Placement and clocks. The new registers are placed beside the standing
registers that feed their inputs (word_data and register_address), so only
their outputs cross the die. A new gate that drives a register input is placed
beside that register, so the flags keep short event paths, and every other new
gate at the centre of the pins it connects. All go into free sites with every
standing cell locked. Each new register takes the clock net of the nearest
standing scan flop whose leaf driver is a clock buffer, never a clock gate,
because the clear must be loaded in every cycle: a register behind a gate would
hold a clear of 1 and erase later events. The ECO stage stops if no such flop
is found. The word-stage registers are ungated clk_smp registers, so the two
new ones share their leaf, which gains two sinks. The clock report on the ECO's
database gives the leaf's delay and the domain's skew against the release.

Scan. Both registers are scan flops (sdfxtp) with SCE on the scan_en net of
their neighbour, and both follow that neighbour in its chain, so the shift path
between them sees no skew beyond the leaf. The chain grows by two. The ECO
stage finds the chain at its scan_out port and writes the new lengths into the
ECO's stitch report, against which the scan shift check runs.

Checks. The ECO has its own sign-off configuration (signoff/wpe_eco.toml), with
the locked limits, the patched sources, a [frozen] table against the released
layout and goals on the frozen figures. Its equivalence check proves the ECO's
layout equal to the resynthesized patched RTL, and its rtl check compares it
with the patched RTL. The project's own checks run on the ECO's database as on
the base.

ID. The synthesized netlist holds two tie cells in the whole block, neither of
them on the ID. Synthesis folds the ID constant into the readback multiplexer,
where bit 0 of the readback data register has a term for address 3 and bit 1
has none. Bit 0 could lose its term in metal, by moving that input to a tie
net, but bit 1 needs a new term, and the layout has no spare gate to give it.
The ID change is therefore an all-layer change, and the ECO replaces the input
gates of both readback data registers like the other cones.

Size. Trial synthesis of the patched RTL, compared by function with the
released netlist (scripts/eco_patch.py), changes six register inputs: the two
new registers, the two flags and bits 0 and 1 of the readback data register.
Their cones need 22 new gates down to nets that the layout already has. With
about 16 buffers and delay cells from repair on the long nets and the short
hold path, we estimate 40 added cells, and set the ECO's goal at twice that
(80). The gates of the old cones that drive nothing afterwards are removed
(about 10). Each added cell drives a new net, and about 45 standing nets gain or
lose a pin (the cones' inputs, the clock leaf, the scan links). Incremental
detailed routing also reroutes neighbours of the new wires to clear spacing,
which a first trial showed to be about twice as many again, so we bound the
nets rerouted at 300 of the block's 52,000.

Spare cells (release 1.5)
-------------------------

Release 1.4's ECO had to change every layer, because the layout holds no spare
gate. Release 1.5 adds spare cells to release 1.4's routed layout (n2), so that
a later fix, after the base masks of the chip are cut, can be made in metal
alone. The function does not change: the register map stays at revision 2, and
the RTL, the bench, the eco/ patches, the outline, the pins, the macros and the
clock trees stay those of release 1.4.

Group. A spare group holds 15 cells and its own tie cell, in one cluster:

.. list-table::
   :header-rows: 1
   :widths: 30 8 45

   * - cell
     - count
     - use
   * - sky130_fd_sc_hd__nand2_1
     - 2
     - general logic
   * - sky130_fd_sc_hd__nor2_1
     - 2
     - general logic
   * - sky130_fd_sc_hd__inv_1
     - 2
     - polarity, small loads
   * - sky130_fd_sc_hd__mux2_1
     - 1
     - select, or an AND or OR with one input tied
   * - sky130_fd_sc_hd__a21oi_1
     - 1
     - and-or-invert terms
   * - sky130_fd_sc_hd__o21ai_1
     - 1
     - or-and-invert terms
   * - sky130_fd_sc_hd__xnor2_1
     - 1
     - compare, or a selectable inverter
   * - sky130_fd_sc_hd__buf_4
     - 2
     - long nets and fanout
   * - sky130_fd_sc_hd__dlygate4sd3_1
     - 1
     - hold (0.35 ns at ff and 1.03 ns at ss at a neighbour's load)
   * - sky130_fd_sc_hd__sdfxtp_1
     - 1
     - a new register, with scan
   * - sky130_fd_sc_hd__diode_2
     - 1
     - antenna repair of a fix net
   * - sky130_fd_sc_hd__conb_1
     - 1
     - tie cell of the group

A group is 41.4 um of row with the tie cell's padding of 0.92 um, or 112.6 um2.
Release 1.4's functional patch needed 22 gates, two registers and nine
buffers. Fifteen of the gates and both registers went to the fill parser (two
a221oi, an a22o, an a22oi, four nand2, two nor2, a nor4b, two o21ai, an or3 and
an or4), five beside the flags in the output stage (an a21oi, an a2bb2oi, a
nand2, a nor2 and an or3b), and two to the channels (an inv and a nand2b).
Twelve of the gates are group cells as they stand. The others decompose into
two-input gates: a221oi into three nand2 and a nor2, a22o into three nand2,
or4 into two nor2 and a nand2, and so on. The west part then needs about 34
group gates, 18 of them nand2 or a mux2 with one input tied, and the east part
about 10. The fill parser and the output stage therefore get more groups than
their registers give them (below): seven groups at the fill parser hold 70
logic cells with 14 nand2 and 7 mux2, and six at the output stage 60. The two
registers take two groups' flops, and the buffers take the groups' buf_4 cells
and the buffer stations.

Count and places. The layout holds about 40,000 logic cells (standard cells
other than taps, fill, diodes and clock-tree cells). Two percent is about 800
cells, so we place 50 groups (800 cells) and 23 buffer stations of four cells
(92 cells, below), 892 cells in all. Groups go into the regions by the data
flow, one region per unit that holds control logic. Each region gets a floor of
two groups, so that it has two of each cell, and the fill parser and the output
stage a floor of six, because the register map's readback and the status flags
are where firmware-visible fixes land. The remaining 14 groups go by the
regions' registers, rounded by largest remainder:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 40

   * - region
     - registers in n2
     - groups
     - where
   * - fill parser and readback
     - 823
     - 7
     - west band, x 220 to 1,670 um, one group at the readback data register
   * - trigger input
     - 3
     - 2
     - at the trigger pipe's registers, which placement put at x 2,456 to
       2,563 um
   * - link table
     - 83
     - 2
     - beside the link-table SRAMs
   * - sequencer
     - 201
     - 2
     - west channel, x about 790 um
   * - write gatherer
     - 943
     - 3
     - west band and the bank channels
   * - store banks
     - 504
     - 3
     - per-bank registers beside the banks' ports
   * - read control
     - 73
     - 2
     - bank channels
   * - clock hub
     - 24
     - 2
     - central channel
   * - line buffer
     - 6,706
     - 9
     - east band
   * - window
     - 1,293
     - 3
     - east band
   * - decoders
     - 200
     - 2
     - east band, x about 2,960 um
   * - packer
     - 290
     - 2
     - east band, x about 3,030 um
   * - sample FIFO
     - 2,312
     - 5
     - east band, near the sample pins
   * - output stage
     - 148
     - 6
     - east band, one group at the UNDERRUN and TRIGGER_EARLY flags (x about
       2,600 um), the others near the sample pins

Inside a region the groups stand at the centres of a k-means split of the
region's register places, after the anchor group at the named registers. Each
centre is then moved onto the nearest register that hangs on an ungated
clk_smp leaf (a clock buffer, not a gate) within 150 um, else onto the nearest
register of the region, so that a group stands in logic and not in a hole
between macros, and its flop lies near a clock leaf that it can take in metal.
Each group is placed as one row of cells at its centre and legalized into the
free sites nearest to it. The spare table gives, for each spare flop, the
nearest ungated leaf and the distance to its nearest register.

Reach. At ss (100 C, 1.60 V) with the platform's met3 capacitance of 0.215 fF
per um, a signal line gives:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - driver
     - line
     - delay (ns)
     - slew (ns)
     - against 1.5 ns
   * - buf_4
     - 0.4 mm
     - 0.55
     - 0.39
     - met
   * - buf_4
     - 1.85 mm
     - 1.48
     - 1.70
     - missed
   * - nand2_1
     - 0.4 mm
     - 1.19
     - 1.39
     - met
   * - nand2_1
     - 1.85 mm
     - 4.79
     - 6.18
     - missed

The wire's own delay on 0.4 mm is under 5 ps. By slew and by their Liberty
capacitance limits the group cells reach about 0.42 mm (nand2_1), 0.49 mm
(inv_1, mux2_1), 0.2 mm (nor2_1, a21oi_1, o21ai_1), 0.17 mm (xnor2_1) and
1.6 mm (buf_4), so a fix net longer than its driver's reach starts at one of
the group's buf_4 cells, and no spare cell can drive the 1.85 mm between the
fill parser and the output stage alone. With buffers every 0.4 mm, a fix across
the die takes a clock-to-output of 0.67 ns, a gate of about 0.7 ns, five buffer
stages of 0.55 ns, a gate at the far end and the setup time, about 5.1 ns, or
5.4 ns with the 5% derate, against the 10.77 ns that the clk_smp period leaves
after uncertainty. The period would carry about 6 mm of such a line, so the
stations' spacing is set by slew, not by delay. A fix net into a mux2, a delay
cell or a flop input longer than about 200 um of met3 breaks the antenna ratio
without a diode, so it takes the group's or the station's diode, or jumps to
met4 beside the gate.

Buffer stations. A station holds two buf_4, a diode and its tie cell. Stations
stand every 400 um along the three west-east channels between the bank rows
(found from the SRAM rows by query), from the west channel beside the link
tables to the output stage, and along the trigger's routed path from the
trig_in pin to its first register (found by following the net through its
repeaters). Points within 150 um of a station already planned are dropped,
since the trigger's path runs along the upper channel for most of its length.
The channels give 18 stations (x = 815 to 2,815 um) and the trigger's path 5
more (at its pin, above the upper link table, two over bank 5 and one at its
register), 23 in all. A station whose point falls on an SRAM is legalized to
the nearest free rows, up to 125 um away, which keeps the spacing within about
0.5 mm. The stations are the only cells in the channels' soft blockages, where
the logic is otherwise kept out of the SRAMs' pin mouths; 8.7 um of row per
station does not block a pin.

Ties. Every input of a spare is tied to its group's conb_1 LO output, the
flop's CLK, D, SCD and SCE and the diode included, so a spare flop is neither a
clock sink nor in a scan chain, and the clock trees and chains are those of
release 1.4. A group's tie net has 30 pins and 71 fF, against the 1.92 pF that
conb_1 LO may drive. The HI output stays open for a fix that needs a constant
1. Outputs are open. Spare cells and their tie nets are dont_touch, so no later
repair takes them or buffers the tie nets. With every input low, a group leaks
about 0.04 nW at tt and 25 C, which neither the power nor the grid figures
show.

Using a spare. A metal fix releases exactly the spare cells and tie nets that
it reconnects (the router refuses to edit a dont_touch cell or net), moves
their inputs from the tie net to signals, and adds, removes, resizes and moves
no cell, fill included. It runs no repair that could add a cell, and its
sign-off compares the base layers with release 1.5's. A spare flop used as a
clk_smp register takes the nearest ungated clk_smp leaf that the spare table
gives. Every 100 um of clock branch adds about 28 ps on a clkbuf_8 leaf to
every register on it, and one of the latest leaves has 0.094 ns of reserve
under the 4.0 ns insertion limit, so the branch must stay under about 300 um
there, and the clock report on the fixed layout decides. In clk_h or clk_q
regions a spare flop needs a gate copy that follows only its domain's phase
enable. A used spare flop joins a scan chain by SCD from its new neighbour's Q
and SCE from that neighbour's scan_en net, and the chain report follows.

Why in free sites of the routed layout. A new placement would rebuild the
clock trees, whose insertion delay in n2 is 3.906 ns against the 4.0 ns limit,
with 0.094 ns of reserve, and it would throw away the signed-off timing of
release 1.4 for cells that do nothing. The spare stage therefore starts from
n2's routed database, takes out the filler cells, locks every standing cell,
places the spares into free sites, routes their tie nets incrementally and
fills again. Nothing standing moves, and only the router's neighbours of the
new tie wires are rerouted.

Frozen figures. The spare layout's sign-off compares it with n2: ports, pins,
pin order, outline, placement and clock tree unchanged, no standing cell moved
or removed, cells added equal to the spare table's 892 rows less its 73 diodes (819),
which the sign-off's count of added cells leaves out as it does antenna diodes. The clock-tree
comparison counts every added flop, so the 50 spare flops are listed as its
exceptions, with the reason that their clock pins are on tie nets. The
project's clock report leaves them out of the sinks for the same reason and
fails on any other register with a tied clock pin, and the scan chain report
does not list them. The spare table check reads the final DEF and fails on a
spare input that is on any net but its group's tie net. The tie nets are 73 new
nets with 1,592 pins. Release 1.4 rerouted about seven neighbours for a new net
of a few pins, about 0.6 for each pin, which gives about 950 here, so we bound
the nets rerouted at 1,000.

Metal-only ECO (release 1.5.1)
------------------------------

Revision 3 of the register map adds STATUS bit 5, TRIGGER_MISSED, so that
firmware can see a retrigger that the block dropped during playback, and
changes ID to 0x5750_4503. The interface document gives the behaviour. It is
the first fix made in metal alone, on release 1.5's routed layout, and the test
of the spare plan. The RTL and test changes are a second layer of patches
(eco/revision3/), applied after revision 2's to a copy in build/eco3/src.

Logic. The output stage decides a trigger two edges after trig_in is sampled,
from wait_trigger and armed: a trigger with both releases the held word, and a
trigger with wait_trigger alone sets TRIGGER_EARLY. A new flag
``trigger_missed`` beside trigger_early is set by a trigger that meets the
fill parser's PLAYING register (u_fill_parser.playing, STATUS bit 0 itself) at
1 and wait_trigger at 0, so no trigger sets both flags. The unit table's
back_status lists what the readback reports: the output stage sends
playing_end, and PLAYING is held in the fill parser, which clears it one cycle
after the last word. A trigger decided in that cycle sets the flag, because
STATUS still reads PLAYING then; the interface document gives the edges. It has trigger_early's structure: set wins over a clear, and the
output stage's reset (rst_smp or soft_smp) wins over both. The clear widens
``status_clear`` to three bits, the new bit taking word bit 5 at the same stage
as bits 3 and 4. The fill parser's status word gains bit 5 from the flag, and
bit 0 of the readback data register gains a term for the ID at address 3, which
revision 2's netlist does not have (bit 1 keeps its term). Trial synthesis of
the patched RTL, compared by function with revision 2's netlist, changes four
register inputs (rb_data_q[0], rb_data_q[5], status_clear[2] and the new flag)
and adds two registers.

Order and crossings. The clear keeps revision 2's order: status_clear[2] loads
after n + 1 and reaches the flag after n + 2, one cycle ahead of the earliest
readback. The flag is logically the output stage's register, but its spare
flop stands in the west band beside the readback data register, because the
readback multiplexer, the clear and PLAYING are all there. Only the trigger
pipe's last register (u_trigger_pipe.trigger, beside the output stage) crosses
the die, 1.8 mm west into the flag's set term without a register, in one
clk_smp period. The flag's condition therefore sees
PLAYING of the same cycle, and a readback sees the flag as it stands after
n + 2, as in the RTL. Resets and scan are as in revision 2.

Spares. The cones are written in the spare cells' kinds from the registers'
old inputs and from decoded nets that release 1.5 already has, found by
comparing simulated vectors: the readback multiplexer's load of address 3 and
of address 2 (idle, request, address) stand as nets of their own, the output
stage's reset reaches the west band, and wait_trigger has a buffered copy there
too. Ten gates, two flops and the buffers below carry revision 3:

- Bit 0 of the readback data register takes the ID term through the B1 input of
  release 1.4's o21ai_0 (eco_cell_2) on its D pin. That input was a nand2 of
  the register's own output and the readback load (_29255_/Y), the hold term.
  One a21oi of the same two nets and the address 3 load (_29322_/Y) now drives
  it, which is the hold term ANDed with the inverse of the address 3 load. The
  o21ai_0 itself is too weak to drive a new load 90 um off.
- Bit 5 becomes its old input ORed with the address 2 load (_29287_/X) ANDed
  with the flag (a21oi and inverter).
- status_clear[2] is release 1.4's clear of bit 4 with word bit 5 (nand2, nor2).
- The flag's input is (trigger and PLAYING and not wait_trigger) or (the flag and
  not status_clear[2]), cleared by the output stage's reset (nand2, two nor2,
  a21oi, inverter).

Each gate takes the free spare of its kind nearest the standing instance that
the patch names. These are the groups link_table_1 (x 760 to 791 um, y 1,066
to 1,085 um), fill_parser_0 (y 1,093 to 1,115 um), fill_parser_5 (y 854 to
862 um) and clock_hub_0, whose spares stand at (864, 1,025) um in the west
band, all within about 150 um of the readback registers at (761, 990 to
1,009) um. One buffer on word_data[5] comes from fill_parser_3 (y 660 um). A load beyond
150 um of its driver, or any new load on a standing register's output, takes
the free buf_4 nearest the driver, and then a buf_4 within 1 mm of the last
that lies nearest the load. That is 11 buf_4 in all. The trigger crossing
takes the output stage group's buf_4 beside the register and two station
buffers of the middle channel, with hops of 626, 799 and 481 um, which the
router's bridges keep within the antenna rule. Each used spare flop takes the clock net of its ungated leaf and
follows the nearest standing scan flop on that leaf in its chain, SCE from that
flop's scan_en net; both new registers join chain 0.

What changes. Spare and tie-cell pins are reconnected, and four standing pins
besides: eco_cell_2's B1 input, rb_data_q[5]'s D pin, and the SCD pins of the
two used flops' successors in the chain. No cell is added, removed, resized or
moved, fill included, and no repair runs. To keep the router off every other
net, the stage holds each routed net whose pins are unchanged as fixed shapes
during the route, except the nets that have metal over a newly connected pin,
which the router may move. The wiring of the changed nets and of the nets left
to the router, moved or not, is then put into release 1.5's DEF, and
scripts/metal_splice.py fails if a cell differs, if a net outside the list
changes its pins, or if a changed net gains or loses a standing pin that the
stage did not list. Every other net keeps release 1.5's wiring exactly. About 50 nets are routed anew and 45
more may move, so we bound the nets rerouted at 150. The masks that change are
met1 to met4 and the cuts mcon, via, via2 and via3. Antennas: a met3 run into a
buf_4 input fails from about 460 um and into a mux2, delay-cell or flop input
from about 230 um, and a spare diode adds only 14 to 27 um, so a hop over 460 um
takes a buf_4 on the way, the router's bridge-only antenna mode cures the rest
in metal, and the antenna check runs on the fixed layout. A diode that the
global route inserts is taken out again, its fill put back, and the nearest free
spare diode connected instead, so no cell is added. Hold at ff on the short west
paths (word_data[5] into status_clear[2], the flag into rb_data_q[5]) is met
without delay cells, with 0.42 ns or more at the four changed register inputs
in the stage's own timing, and the groups' delay cells stay free for a later
fix. The base layers (wells, diffusion, poly, li1 and the cells in their
places) and via4 and met5 are held. If the spares cannot carry the patch, the
stage says what was missing and where, and release 1.5 stays the release.

The spare table check takes the stage's list of used spares: each must have
every input off its tie net and its output on the net that the stage names,
and every other spare stays tied. The clock and chain reports list the two
used flops.

Checks. The ECO has its own sign-off configuration with the locked limits, the
revision-3 sources, equivalence against the resynthesized revision-3 RTL, and
a [frozen] table against release 1.5's layout keeping ports, pins, pin order,
outline, base layers and the clock tree, with via4 and met5 held and the used
spare flops listed with their reason, and goals of zero cells added, removed,
resized and moved and a bound on nets rerouted. The own checks run on its
layout, the scan shift with the new chain lengths and the trigger latency on
the routed netlist included.

Release 1.6 and wpe_compact 1.1
-------------------------------

Four faults of the shared RTL are repaired in the sources: groups that continue
a run after the pass's last line (Playback pipeline, item 5), a START while the
last pass still issues its padding lines (item 1), the port gate after a short
pulse of rst_n (Clocks and resets) and ARMED after the pop of a held word (Start
and trigger holds). They change registers and their cones in five units, so
each product is laid out again from its sources rather than patched:

- Release 1.6 is revision 3 with the repairs in release 1.5.1's outline and
  floorplan, built by flow/config.mk. It meets requirement 5 as release 1.5.1
  did.
- wpe_compact 1.1 is the same sources in the derivative's outline, built by
  flow/compact.mk.

Both take the spare cells of release 1.5, placed with the logic after global
placement instead of into free sites of a routed layout, with a spare clock gate
on the register root in each gated group (Compact derivative, Spare cells), and both
build the planned scan_en tree. Left to repair, the released outline's scan_en
tree grew chains of up to 30 buffers and missed shift setup by 1.24 ns (run
g1). The ECO, spare and metal-only stages (eco.mk, spare.mk and metal.mk with
their scripts and configurations) made releases 1.4 to 1.5.1 from release
1.3.1's layout. The current flow does not use them, and they run at commit
7ab2432.

Compact derivative (wpe_compact 1.0)
------------------------------------

Release 1.5.1 routes at 47% of its 3306.94 x 2214.08 um outline, and its
south-east quarter holds almost no cells. The chip carries two copies, so every
square millimetre saved counts twice. ``wpe_compact`` is a derivative with
release 1.5.1's function and interface in a 3000.0 x 2000.0 um outline (3:2,
6.00 mm2 against 7.32 mm2). It keeps revision 3 of the register map (ID
0x5750_4503), DECODERS 8, the ten SRAMs at full size, the same ports on the
same edges, the clocks clk_smp, clk_h, clk_q, clk_q_sram and scan_clk, the
modes func and shift, the port budgets and the exceptions. Every layer is new,
so it is built afresh: its sources are the frozen RTL with the patches of eco/
and eco/revision3/ applied to a copy, synthesized by the base script with the
full cell list, placed and routed by the base flow with the settings of
flow/compact.mk in its own build folder. It has its own locked limits
(wpe_compact.limits.toml, the block's limits with this outline as the die-area
goal), its own sign-off configuration and its own hand-off views.

The derivative departs from requirement 5 on purpose: its starting utilization
is 55%, not 45%, and its outline is chosen after the RTL freeze from a routed
result of release 1.5.1, and fixed in its own limits file before its own layout
work. It is therefore a product variant under its own name and release numbers,
never a successor release of ``wpe``. Release 1.5.1 stays the
block that meets requirement 5, buildable and signed off, and the README and the
integration notes say which is which. Every target of requirement 6 holds for
the derivative unchanged. Its utilization and the floorplan check's bounds
(0.53 to 0.65) live in its own settings; the released block's stay at 45%.

Outline
~~~~~~~

The height is set by a column of four banks. The row channels are set at 75 um
and snapped with each bank's top edge to 0.8 um above a multiple of 6.9 um,
which makes the bank pitch 489.9 um (71 steps), the row channels 73.36 um and
the column 4 x 416.54 + 3 x 73.36 = 1,886.2 um. The core keeps the released
block's margins of four rows and 22 sites, so it is 727 rows (1,977.4 um) tall
and 6,477 sites (2,979.4 um) wide in a 2,000 um die, and 3:2 gives the width of
3,000 um. The column leaves 41.7 um above the top banks and 49.5 um below the
bottom ones inside the core, enough for a macro halo of 10 um and about 30 um
of rows at each end, where the top banks' read data and the bottom banks' write
data run.

Across, the link tables (479.78 um), the link channel (160 um), two bank
columns (683.1 um each) and the central channel (150 um) take 2,156 um, which
leaves about 824 um. The bank columns stay centred, so the clk_smp pin, the hub
and the central channel stay at the die centre and the trunk keeps its length
relative to the sinks. The east band is then (2,979.4 - 150) / 2 - 683.1 =
731.6 um wide whatever the west side measures, and the west band beside the link
tables 92 um. The west logic (fill parser, readback, trigger input, gatherer)
sits in the link channel and beside and around the link tables, above and below
which 556 um of rows stay free on each side.

Starting utilization, as the floorplan step computes it from revision 3's
netlist with every flop at its scan twin's area:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - item
     - area (um2)
   * - standard cells at scan-flop area
     - 526,690
   * - ten SRAM macros
     - 2,657,733
   * - taps (estimate)
     - 53,128
   * - core (2,979.42 x 1,977.44 um)
     - 5,891,596
   * - starting utilization
     - 0.550

Channels
~~~~~~~~

The channels keep release 1.5.1's widths (73.36 um between bank rows, 150.4 um
between the columns, 159.6 um between the link tables and the banks), since the
bank columns and the link stack keep their sizes and spacing. Only the strips
at the top and bottom of the columns and the bands beside them shrink.

- Read bus. Each bank gives its 32 read-data bits on its top edge. A row
  channel carries the read data of the west bank and the east bank below it
  east to the line buffer, 64 bits, and the write data of the two banks above
  it, which enter on their bottom edges, 64 bits more, with the addresses and
  enables. That is about 150 signals against some 320 horizontal tracks on met1
  and met3 (0.34 and 0.68 um pitch over 73.4 um). The top strip carries the
  read data of banks 0 and 4 (64 bits) over 41.7 um, about 180 tracks, and the
  bottom strip the write data of banks 3 and 7 over 49.5 um, about 220.
- Release 1.5.1's global route used 17 to 22% of met1 to met3 and left 72
  gcell edges over their adjusted capacity, none over the real capacity. The
  same bus in a die 9% narrower and 10% lower raises the use of each layer by
  about a fifth, which the channels take.
- Trigger and clock trunks. The trigger crosses the die in the middle
  horizontal channel and the clock trunk runs up the central channel from the
  south pin, both as in release 1.5.1.

Placement regions
~~~~~~~~~~~~~~~~~

Cells are placed by the data flow. We keep release 1.5.1's soft blockages in
the row channels and its density cap of 30% in the central channel, and lower
the placer's target density from 0.60 to 0.40. At 0.60 the east units packed
into the north-east two thirds of the east band, drawn by the read buses of the
upper banks, and left the band's south quarter empty, as in release 1.5.1. At
0.40 they fill the band from top to bottom, which is where the read buses of
all four east banks arrive. The table gives the standard-cell area of each
region (taps, fill and diodes left out) over its free area, placed and routed,
from the derivative's released layout (trial d12):

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - region
     - units
     - placed (um2)
     - routed (um2)
     - density, placed and routed
   * - east band, 731.6 x 1,977 um
     - line buffer where the read buses leave the banks, window, decoders and
       packer, sample FIFO and output stage at the sample pins
     - 452,000
     - 523,000
     - 0.31, 0.36
   * - link channel and west band, beside the link tables
     - fill parser, readback and trigger input at the west pins, write
       gatherer, link-table ports
     - 90,000
     - 106,000
     - 0.08, 0.10
   * - central channel, 150.4 um wide
     - clock hub, sequencer, read control
     - 20,000
     - 29,000
     - 0.07, 0.10
   * - row channels and strips
     - per-bank address and data registers, repeaters
     - 19,000
     - 26,000
     - 0.04, 0.06

The west band holds little logic, and its rows above and below the link tables
stay mostly empty; the west units sit in the link channel next to the banks
they write. Routing adds the clock trees, the balance cells and the repairs,
about a fifth of the placed area.

Clock trees
~~~~~~~~~~~

The trees follow clock revision 3 with release 1.5.1's settings: one register
tree from the root mux with leaf gates and matched leaf buffers, the SRAM branch
from the divider, and the routed balance. The hub stays at the die centre, now
1,000 um above the clk_smp pin instead of about 1,107 um, so the trunk is about
0.1 mm shorter. The farthest east registers move from about 1,643 um to about
1,490 um east of the hub and about 107 um nearer in y, so the far branches are
about 0.26 mm shorter. At release 1.5.1's 0.48 ns per mm on region branches
that is worth about 0.12 ns on the latest register, which brings the insertion
aim of 3.80 ns within reach against release 1.5.1's 3.909 ns, though not with
margin: the aim still rests on how far routing lengthens the latest balanced
region (0.08 to 0.13 ns in release 1.5.1).

clk_q's sinks keep their places relative to the hub within a few microns for
the SRAM pins, but the west registers move: the west band narrows from about
245 um to 92 um and the sequencer moves into the central channel. The shrink
alone gives no skew margin for clk_q (0.579 ns at ss against 0.6 ns in release
1.5.1), and the routed balance's smallest delay cell (about 0.27 ns in place)
limits how fine the registers that exchange data with an SRAM can be matched.
We start from release 1.5.1's settings with one change: at the lower density a
leaf group's ten registers lie farther apart, so the group span goes from
100 um to 140 um, which keeps the gate copies and the clock network near
release 1.5.1's (with 100 um, trial d10 made 3,744 gate copies against 3,122
and drew 38.8 mW in the clock network against 35.3 mW). We aim at 0.50 ns for
clk_q's skew at ss,
and accept a routed layout only with clk_q at or below release 1.5.1's
0.579 ns. A leaf-split variant on the same geometry (r21) reached 0.641 ns, so
leaves are not split further for it. Hold is checked at ff, and the skew between
domains at ss and ff, on the routed database.

Spare cells
~~~~~~~~~~~

Every layer is new, so the spares are designed in from placement instead of
being added to a routed layout. The groups and buffer stations of release 1.5
go in right after global placement, before repair, legalization and the clock
trees, so that the logic and the trees are built around them. The counts and
places follow release 1.5's rules: 50 groups with a floor of two a region and
six at the fill parser and the output stage, the rest by registers, each
group's centre at a k-means centre of its region's registers, and buffer
stations every 400 um along the three row channels and along the trigger's
path from its pin through the trigger-pipe registers to the output stage.
Before the clock trees exist, a group of an ungated region is centred on a
register whose clock is the root itself, which becomes an ungated clk_smp
leaf.

Two corrections come from release 1.5.1. Its fix needed 11 buffers against 2
per group, most of them beside the loaded readback registers at the fill
parser, so each fill-parser group carries two more buf_4. And no spare flop of
release 1.5 could serve as a clk_h or clk_q register, because every register in
those regions is gated and an ungated leaf lay 200 to 1,000 um away.

Each group in a region whose registers are mostly gated therefore carries a
spare clock gate (sky130_fd_sc_hd__sdlclkp_1) that is part of the clock tree
from the start. Its clock input hangs on the register root like the region's
own gates, its output clocks the group's flop, its enable is tied high and its
test enable low. The tree builder places, sizes and balances it as a leaf, and
the routed balance matches it to the rest, so the flop is a clocked sink of
clk_smp at the tree's arrival whose data input is tied low. A metal fix that
needs a clk_h or clk_q register moves the gate's enable from the tie to the
phase enable of the wanted clock (or to that enable ANDed with a group enable
through a spare gate), its test enable to scan_en, and the flop's data and scan
pins to the fix. For the SRAM input stage, whose registers run on clk_smp behind
gates enabled by ``q_follow``, the enable is ``q_follow``. The clock then
arrives where the balance put it, within the domain's spread. The SDC finds
clk_h and clk_q at the outputs of u_phase_cell and u_q_cell gates by name, and
a spare gate's name starts with spare\_, so a fix that makes a clk_h or clk_q
register adds that generated clock at the used gate's output in its own
constraints. The spare flops of ungated regions keep their clock pins tied,
as in release 1.5, and take a nearby ungated leaf in metal.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - region
     - registers
     - groups
     - clock for a spare flop
   * - fill parser
     - 824
     - 7
     - ungated leaf; two more buf_4 a group
   * - trigger input, clock hub, output stage
     - 3, 24, 149
     - 2, 2, 6
     - ungated leaf
   * - link table, sequencer, write gatherer, store banks, read control
     - 83, 201, 943, 504, 73
     - 2, 2, 3, 3, 2
     - the group's spare gate, enabled for clk_q (or by q_follow for the SRAM
       input stage)
   * - line buffer, window, decoders, packer, sample FIFO
     - 6,706, 1,293, 200, 290, 2,312
     - 9, 3, 2, 2, 5
     - the group's spare gate, enabled for clk_h (the FIFO by its entry
       enable, on clk_smp)

With 22 stations of two buf_4 and a diode the derivative holds 935 spare
cells. They are dont_touch and their outputs are open. The spare table names,
for each spare flop, the group's clock gate or the nearest ungated leaf, and
for each spare gate the tree net that clocks it.

scan_en
~~~~~~~

Release 1.5.1's scan_en tree was built by the repairs: placement's repair
strung about 800 inverters and buffers, and the clock-tree stage's repair
chained more along the nets that the gate copies spread, up to 23 stages and
13.4 ns at ss. The derivative gets a planned tree, built after global placement
and before the clock trees. The buffers and inverters that timing-driven
global placement put on the net are taken out first. The loads (13,729 SCE pins
and gate test enables) are grouped by recursive halving along the wider side:

- a buf_8 leaf for at most 32 loads, 512 of them,
- a buf_8 branch for at most 8 leaves, 64,
- a buf_16 region driver for at most 4 branches, 16,
- three levels of buf_16 with two loads each, 8, 4 and 2,
- and a buf_16 root halfway between the pin and the die centre, which the port
  buffer drives.

The clock-tree builder copies each leaf gate, and a copy's test enable joins the
net of its original, so a leaf would take the copies across the band. Right
after the copies are made, each gate's test enable moves to the nearest leaf
with room, up to 40 loads a leaf. The planned drivers and nets are then dont_touch,
so that no repair rebuilds them (in trial d6 the repairs turned the upper levels
into inverter chains and strung planned drivers in series).

Each planned net stays under about a millimetre and a half (with four loads on
the level above the region drivers, one net across a quadrant reached 1.59 ns
of slew at ss in trial d11, over the 1.5 ns limit), and every sink sees the
same nine buffers from the pin, the port buffers included. The shift mode times the tree at ss and ff against
its budget: the port's maximum of 20 ns leaves the block the second half of the
40 ns period, and the tree takes about 7 ns at ss. The minimum of 0 ns counts
from the mean scan_clk arrival at the registers, like every port budget, so hold
needs only the capture clocks' spread above their mean (0.3 ns or less at ff)
plus the SCE hold time and the 50 ps uncertainty, which the tree's own delay
at ff covers several times over. The repairs add no hold cells on it.

Grid, trigger and power
~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its structure and pitch: met1 rails, met4 vertical straps and
met5 horizontal straps fed at the west and east edges. A met5 strap's worst
drop grows with its current per unit length times the square of its length.
With the same power over about 10% fewer straps, each strap carries 1.107
times the current over 0.907 times the length, or 1.22 times the current per
unit length, and the drop scales by 1.22 x 0.907 x 0.907 = 1.00. The drop stays
near release 1.5.1's 0.32% against 3%. The local current density rises with the
power density (the same power in 82% of the area), so the via4 at the feed
points go from about 54% of their current limit to about 60 to 66%, still
inside it.

The trigger path keeps its three clk_smp registers and the output stage. The
placer puts the trigger pipe's registers in the south-west of the link
channel, about 250 to 470 um from the west edge, as release 1.5.1's placement
put them near its east logic, and nothing fixes them to the centre. The
longest hop then runs from the trigger register to the output stage, about
2.5 mm, which repeaters carry in about 3 ns at ss against the 11.1 ns period.
Every stage is on clk_smp, so the latency stays 4 cycles on all four clk_q
phases.

The cells and their activity are those of release 1.5.1. The nets that cross
the die are shorter, but the east units are spread over 1.5 times the area,
so their local and clock-leaf nets are longer. We expect the block's power
near release 1.5.1's 92.4 mW on the workload (typical, estimate), with the
clock network near its 35.3 mW, and the record compares both.

Checks
~~~~~~

The derivative's configuration (signoff/wpe_compact.toml) holds the locked
limits, equivalence against the resynthesized revision 3 RTL and every check of
the sign-off. Every own check runs on its layout: the clock report per domain
and pair, the scan shift through every chain, the four-state reset check, the
trigger latency on the RTL and the routed netlist, utilization, the floorplan
check at the derivative's bounds, the grid current, the spare table check, the
view read-back, clock power and branches, each with its bad input. CI runs the
derivative's lock check, its flow through global placement with the floorplan
check, and the early sign-off on its placed design.
