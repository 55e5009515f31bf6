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
     - clk_smp divided by 2
     - 22.2 ns
     - line buffer, window, token decoders, sample packer
   * - clk_q
     - clk_smp divided by 4
     - 44.4 ns
     - write gatherer, link table, sequencer, read control, all ten SRAMs
   * - scan_clk
     - port
     - 40 ns
     - every register in the shift mode

The clock hub (wpe_clock_reset) sits at the die centre. It holds the reset
synchronizer, a reset-capture register, the two divider registers and one scan
clock mux for each domain. The clk_smp branch passes a delay cell and a mux of
the same kind as the divided branches, so that the three roots leave the hub
aligned. The generated clocks clk_h and clk_q are defined at their mux outputs.

- rst_n enters a two-register synchronizer on clk_smp (asynchronous assert).
  The reset-capture register samples its output, and the divider registers
  reset synchronously from that register. With E0 the first edge at which
  rst_n is sampled high, the synchronizer releases after E1, the capture
  register after E2, and both dividers rise first at E3. The clk_h divider
  toggles on every clk_smp edge. The clk_q divider toggles on the edges at which
  the clk_h divider is low, so that clk_q rises together with clk_h.
- The divided clocks are stopped while the dividers are in reset, so the domain
  resets are stretched in the clk_smp domain. One domain reset register for each
  domain holds its reset for 12 clk_smp cycles past E3 and releases it on the
  clk_q rising edge E15. Every domain then sees at least two of its own edges
  with its reset asserted.
- The soft reset is made in the hub as well. A write of SOFT_RESET starts a
  count of 12 clk_smp cycles that ends on a clk_q rising edge, and the three
  domain soft-reset registers follow it, as the domain resets do.
- The hub registers are clock-source registers: they are clocked from the
  trunk ahead of the balanced trees, are left out of the scan chains and of the
  skew population, and every path to and from them is timed with propagated
  clocks.
- Phase signals. The hub gives ``smp_phase[1:0]`` in the clk_smp domain, 0 in
  the clk_smp cycle that starts at a clk_q rising edge, and ``h_phase`` in the
  clk_h domain, 0 in the clk_h cycle that starts at a clk_q rising edge. Units
  that take data across a domain boundary use them to take each transfer once.

Every path between clk_smp, clk_h and clk_q is timed, with no exception.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - role
   * - wpe_clock_reset
     - clk_smp
     - clock hub, dividers, scan clock muxes, reset synchronizer, domain and soft resets, phase signals
   * - wpe_fill_parser
     - clk_smp
     - fill port, packet decode, mode and status registers, readback response
   * - wpe_write_gather
     - clk_q
     - gathers fill words into bank writes on port 0; link-table writes and reads on port 0
   * - wpe_link_table
     - clk_q
     - two 256x32 SRAMs, one 64-bit entry per address
   * - wpe_sequencer
     - clk_q
     - walks entries, repeats, markers, trigger-wait flags, line address stream
   * - wpe_read_control
     - clk_q
     - one line read per clk_q cycle on port 1 of all eight banks, gated by line-buffer space
   * - wpe_store_bank (x8)
     - clk_q
     - one 512x32 SRAM each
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
wrappers wpe_sram_512x32, wpe_sram_256x32, wpe_clock_gate, wpe_clock_mux and
wpe_sync. DECODERS is 8, which the requirements allow between 6 and 10; see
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
     - bank b on bits 32b + 31 to 32b, valid after the clk_q falling edge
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
   with no gap. A segment is at least two lines long for that.
2. Read control issues one line read per clk_q cycle while the line buffer has
   room for every line already in flight. A slot is busy for four clk_q cycles
   from issue to release, so eight slots give four for that loop, two for the
   window and two of lookahead. The decision is registered into eight per-bank
   address and enable registers placed beside each bank's port 1 pins. The FIFO
   stops the window, the window stops freeing slots, and read control stops
   issuing: that is how backpressure reaches all eight bank read enables.
3. Read data leaves each bank after the clk_q falling edge and is captured by
   clk_h at the next clk_q rising edge, which gives the 256-bit bus a 22.2 ns
   half cycle.
4. One stage ahead of the window, each line in the buffer gets its token-start
   flags and a running sample count for each byte, for each of the three offsets
   at which a token from the previous line can end.
5. The window loop runs in one clk_h cycle. It only selects the entry offset,
   finds the byte at which the running count passes 8 samples, and updates the
   pointer and the run remainder.
6. The decoders extract their tokens in the next stage, and the packer forms the
   samples (delta prefix from the last sample of the previous group) into groups
   of eight.
7. The 128-bit group register on clk_h is captured by clk_smp registers at the
   FIFO input in one 11.1 ns period.
8. The FIFO's almost-full flag stops the window with room left for every group
   already in flight.
