Bachata-WPE interface
=====================

The block plays waveform segments from its own segment store. A memory
controller loads segment data, link-table entries and mode registers over the
fill port, and reads them back over the readback port. Once started, the block
sends four 16-bit samples per clk_smp cycle to the DAC interface on the sample
port. This document gives what is seen at the ports and in the registers, fully
enough to verify the block from. The microarchitecture is in the plan.

Three revisions of the register map exist. Revision 1 is that of releases 1.0
to 1.3.1, revision 2 that of releases 1.4 and 1.5, and revision 3 that of release
1.5.1 and later and of wpe_compact. Revision 2 differs from revision 1 only in
STATUS, which gains write-one-to-clear flags, and in ID. Revision 3 adds a third
write-one-to-clear flag, TRIGGER_MISSED, and a new ID. Where this document gives
no revision, all three behave alike.

Ports
-----

Every functional port is sampled or driven on the rising edge of clk_smp.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_smp
     - in
     - 1
     - 90 MHz sample clock
   * - rst_n
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - fill_valid
     - in
     - 1
     - a fill word is offered
   * - fill_data
     - in
     - 32
     - fill word
   * - fill_type
     - in
     - 2
     - packet type, read from the header word of a packet
   * - fill_last
     - in
     - 1
     - last word of a packet
   * - fill_ready
     - out
     - 1
     - the block accepts the offered word at this edge
   * - rb_valid
     - out
     - 1
     - a readback word is offered
   * - rb_data
     - out
     - 32
     - readback word, 0 while rb_valid is low
   * - rb_ready
     - in
     - 1
     - the controller accepts the readback word
   * - trig_in
     - in
     - 1
     - trigger, a rising edge counts
   * - smp_valid
     - out
     - 1
     - smp_data holds a sample word
   * - smp_data
     - out
     - 64
     - four samples, the earliest in bits 15:0; 0 while smp_valid is low
   * - smp_marker
     - out
     - 4
     - segment markers, see Markers; 0 while smp_valid is low
   * - scan_clk
     - in
     - 1
     - 25 MHz shift clock, asynchronous to clk_smp
   * - scan_mode
     - in
     - 1
     - 1 puts every register on scan_clk
   * - scan_en
     - in
     - 1
     - 1 shifts the chains
   * - scan_in
     - in
     - 8
     - chain inputs
   * - scan_out
     - out
     - 8
     - chain outputs

A fill word transfers at an edge where fill_valid and fill_ready are both high.
A readback word transfers at an edge where rb_valid and rb_ready are both high.
rb_valid, once high, stays high with the same rb_data until the word transfers.
An offered fill word may change or be withdrawn until it transfers.
The DAC takes every word offered: the sample port has no ready.

In the functional mode scan_mode and scan_en must be 0. The scan ports are
described in the plan's test section. Functional operation after a scan shift
or a scan capture needs rst_n to be asserted first, with clk_smp running,
because the SRAM clock divider is not scanned and the reset realigns it with
the phase registers.

Reset and clocks
----------------

rst_n is asserted asynchronously and released synchronously inside the block.
Let E0 be the first rising edge of clk_smp at which rst_n is sampled high.
The block then behaves as follows.

- clk_h and clk_q are stopped low while the block is in reset.
- clk_h rises on the clk_smp edges E0 + 3 + 2k and clk_q on E0 + 3 + 4k,
  for k = 0, 1, 2 and so on. We call (n - E0 - 3) mod 4 the clk_q phase of edge n.
- All logic of the three domains leaves reset together. fill_ready is low up
  to and including edge E0 + 15, so the first word can transfer at edge E0 + 16.
- rst_n clears every register of the block, including the mode registers and the
  status bits. It does not clear the segment store or the link table, whose
  contents are unknown after power-up and otherwise kept.
- While rst_n is low, fill_ready, rb_valid and smp_valid are 0 and trig_in is
  ignored. A packet or readback under way when rst_n falls is lost. So may a
  write whose last word transferred fewer than 13 cycles before rst_n falls.
- A low pulse of rst_n of any width is a full reset.

The three clock domains have no separate resets at the ports. Their internal
resets come from rst_n and the soft reset, and are asserted and released on
aligned edges, so that no domain is ever reset alone.

Fill port
---------

Every packet starts with a header word. fill_type of the header word gives the
type of the whole packet, and fill_type of later words is ignored. fill_last
marks the last word. A header with fill_last set is a packet without payload,
which writes nothing.

.. list-table::
   :header-rows: 1

   * - fill_type
     - packet
     - header word
     - payload
   * - 0
     - segment data
     - bits 8:0 start line
     - store words, any number
   * - 1
     - link-table write
     - bits 7:0 first entry
     - word pairs, low word first
   * - 2
     - register write
     - bits 7:0 first register
     - one word for each register
   * - 3
     - readback request
     - see below
     - none, fill_last is 1

Header bits that the tables do not name are ignored.

Segment data. Payload word k is written to line (start + k div 8) mod 512,
bank k mod 8, which is bytes 4(k mod 8) to 4(k mod 8) + 3 of that line. Byte i
of the word is bits 8i + 7 to 8i, so a line holds its 32 bytes little-endian
in eight words.

Link-table write. Payload words 2j and 2j + 1 are the low and high words of
entry (first + j) mod 256. An unpaired last word is dropped.

Register write. Payload word j is written to register first + j. Writes to
addresses outside the register map are ignored.

Readback request. Bits 31:30 of the header select the space and the low bits
the address. The response is sent on the readback port in the order given.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - space
     - address
     - response
   * - 0
     - register
     - bits 7:0
     - one word; 0 outside the register map
   * - 1
     - link-table entry
     - bits 7:0
     - two words, low then high
   * - 2
     - store word
     - bits 11:3 line, bits 2:0 bank
     - one word
   * - 3
     - none
     - none
     - one word of 0

After a readback request transfers, fill_ready stays low until the last word of
its response has transferred. A readback therefore returns every write that
came before it on the fill port, and a later write can't overtake it.

The fill port accepts one word per clk_smp cycle while it is free. fill_ready
is low for some cycles when a word would need a store bank, the link table or
the register file in a clk_q cycle that already holds an access to it, or a
store bank or the link table that a word of the clk_q cycle before has used,
and during every reset. Segment data keeps one word a cycle, because its words
go to the eight banks in turn, and a link-table packet moves one entry every two
clk_q cycles (513 words take 2,042 cycles). No word is lost or reordered by a
low fill_ready.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - CONTROL
     - write
     - 0 START, 1 SOFT_RESET; reads as 0
   * - 0x01
     - START_ENTRY
     - read and write
     - 7:0 entry at which START begins
   * - 0x02
     - STATUS
     - read; read and write from revision 2
     - 0 PLAYING, 1 ARMED, 2 WAIT_TRIGGER, 3 UNDERRUN, 4 TRIGGER_EARLY,
       5 TRIGGER_MISSED (revision 3), 15:8 ENTRY
   * - 0x03
     - ID
     - read
     - 0x5750_4501 in revision 1, 0x5750_4502 in revision 2, 0x5750_4503 in
       revision 3

Bits that the table does not list read as 0, and writes to them are ignored.

- START (write 1) starts playback at entry START_ENTRY when the block is idle.
  It is ignored while PLAYING is 1. A START word that transfers at edge p - 1
  or earlier, where p is the edge at which the last word of the playback is on
  the sample port, is ignored, and one at edge p or later starts a playback.
  The START acts in fill-port order with every other write, so it uses the
  START_ENTRY of the writes before it.
- SOFT_RESET (write 1) starts a soft playback reset, see Soft reset. When a
  word sets both bits, the soft reset acts and START is ignored.
- PLAYING is 1 from a START until the last word of the playback has left the
  sample port.
- ARMED and WAIT_TRIGGER are described under Trigger.
- UNDERRUN is set when smp_valid is low in a cycle after the first word of a
  playback has left and before its last word has left, except while the block
  waits for a trigger, up to the edge at which the released word is on the
  sample port. TRIGGER_EARLY is set when a trigger is ignored because it
  came while WAIT_TRIGGER was 1 and ARMED was 0. In revision 1 both stay set
  until rst_n or a soft reset. Revisions 2 and 3 also clear them by a write to
  STATUS, see Clearing status flags.
- TRIGGER_MISSED (revision 3) is set when a trigger is ignored while PLAYING is
  1 and no word is held for a trigger, see Trigger. A trigger that sets
  TRIGGER_EARLY does not set it. It stays set until rst_n, a soft reset or a
  write to STATUS that clears it. Bit 5 reads 0 in revisions 1 and 2.
- ENTRY is the link-table entry whose segment the sequencer is reading. It
  keeps its value when playback ends, and reads 0 after rst_n or a soft reset.
  After a START, ENTRY reads the START entry from 29 cycles after the START
  word at the latest.

Clearing status flags
---------------------

Revision 2 makes UNDERRUN and TRIGGER_EARLY write-one-to-clear, so that firmware
can clear them between playbacks without a soft reset. A register write to
STATUS clears UNDERRUN where bit 3 of the word is 1 and TRIGGER_EARLY where bit
4 is 1. Revision 3 also clears TRIGGER_MISSED where bit 5 is 1, under the same
rules. Other bits, and bits of 0, change nothing. In revision 1 a write to
STATUS is ignored, and revision 2 ignores bit 5 of the word.

Edges are counted as the ports sample them, from the edge n at which the STATUS
word transfers on the fill port.

- The flags are seen cleared from edge n + 3 on.
- UNDERRUN is seen set from each edge m at which smp_valid is low between the
  first and the last word of a playback (see Rate). TRIGGER_EARLY is seen set from
  edge k + 3 on, for a trigger at edge k that finds WAIT_TRIGGER at 1 and ARMED at
  0 at edge k + 2.
- TRIGGER_MISSED is seen set from edge k + 3 on, for a trigger at edge k that
  finds PLAYING at 1 and WAIT_TRIGGER at 0 at edge k + 2. PLAYING is found at 1
  from edge s + 2, for a START word that transfers at edge s, through edge p, at
  which the last word of the playback is on the sample port. So a trigger from
  edge s through edge p - 2 can set the flag.
- An event that would be seen from edge n + 3, the edge of the clear, leaves the
  flag set, so no event is lost. A later event sets the flag again. For
  TRIGGER_EARLY and TRIGGER_MISSED this is a trigger at edge n, and for UNDERRUN
  a low smp_valid at edge n + 3. Events seen before edge n + 3 are cleared.
- A readback of STATUS whose request follows the clearing word on the fill port
  returns each flag clear, unless its event is seen from edge n + 3 or later.
  This holds because a readback returns every write that came before it.
- rst_n and the soft reset clear every flag, and win over a clear that meets
  them. After either reset a clearing word takes effect like any other, also
  in the first register-write packet that the fill port accepts.
- Nothing else changes: ID reads 0x5750_4502 in revision 2 and 0x5750_4503 in
  revision 3, and throughput, flow control, the trigger latency of 4 cycles on
  every clk_q phase and the other bits of STATUS stay as in revision 1.

Segment store and link table
----------------------------

The store holds 512 lines of 32 bytes. A link-table entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - low
     - 8:0
     - start line
   * - low
     - 18:9
     - line count, 2 to 512
   * - low
     - 26:19
     - next entry
   * - low
     - 30:27
     - markers
   * - low
     - 31
     - trigger wait
   * - high
     - 19:0
     - sample count of a coded segment, in blocks of 16 samples, at least 2
   * - high
     - 29:20
     - repeat count, the segment plays repeat count + 1 passes
   * - high
     - 30
     - coded (1) or raw (0)
   * - high
     - 31
     - stop after this entry

A segment occupies lines start to start + line count - 1, modulo 512. A raw
segment holds 16 samples a line, sample j of a line in bytes 2j (low) and 2j + 1
(high), so it plays 16 x line count samples and its sample count field is not
read. A coded segment plays 16 x sample count samples, taken from the tokens in
its lines. Bytes after the token that reaches the sample count are padding and
are not read.

Tokens
------

The top two bits of a token's first byte b0 give its kind. Following bytes are
b1 and b2. Every sample is a 16-bit two's complement value, and sums wrap
modulo 2^16. The previous sample is 0 at the start of every pass of a coded
segment.

.. list-table::
   :header-rows: 1

   * - b0 bits 7:6
     - kind
     - bytes
     - samples
   * - 00
     - delta
     - 1
     - one, previous + sign-extended b0 bits 5:0
   * - 01
     - wide delta
     - 2
     - one, previous + sign-extended {b0 bits 5:0, b1}
   * - 10
     - run
     - 2
     - {b0 bits 5:0, b1} + 1 copies of the previous sample
   * - 11
     - literal
     - 3
     - one, {b2, b1}; b0 bits 5:0 are ignored

A run that passes the sample count is cut at the count. A token may start in one
line and end in the next line of the same segment.

The rules for a valid coded segment are these. Its tokens reach the sample count
within its lines, and no token runs past its last line. A segment that breaks a
rule plays unspecified samples, and playback may stop. The reference model flags
such entries.

Playback
--------

START begins at entry START_ENTRY. Each entry plays repeat count + 1 passes of
its segment, then playback goes on at its next entry, or ends if its stop bit is
set. A playback with no stop bit runs until a soft reset or rst_n. The samples
of all passes follow each other with no gap, four to a word, the earliest in
bits 15:0 of smp_data.

Markers. The first word of every pass carries the entry's markers on smp_marker.
All other words carry 0.

Start. The first word of every playback is held at the sample port until the
block is armed (see below). It then leaves at once, unless the first entry has
trigger wait, in which case it waits for a trigger. This lets the line buffer and
the sample FIFO fill before the first sample leaves.

Rate. From its first word to its last, a playback sends one word in every clk_smp
cycle, apart from trigger waits, as long as each coded segment meets the coded
rate bound: over every run of consecutive 8-sample groups in playback order, the
bytes read (padding included) exceed 16 per group by no more than 64. A token's
bytes count in the group of its first sample, and a pass's padding in its last
group. Raw segments meet it always. A coded segment meets it when no group,
padding included, takes more than 16 bytes. A lower average over the whole
segment is not enough. Where the bound is broken, words can be late
(the sample FIFO absorbs a short excess) and UNDERRUN is set when one is, but no
sample is lost or changed.

Trigger
-------

A trigger is an edge n at which trig_in is sampled high after being low at edge
n - 1. Each time playback reaches an entry with trigger wait, the first word of
its first pass is held at the sample port. Repeats of that entry don't wait.
WAIT_TRIGGER is 1 while a word is held for a trigger. Within the coded rate
bound, WAIT_TRIGGER is found at 1 for such an entry from edge p, at which the
last word before the held word is on the sample port; beyond it the held word
can be late, see Rate.

The block is armed (ARMED is 1) while a word is held, either for a trigger or at
a start, and one of these holds: the sample FIFO is at its almost-full level
with all eight line-buffer slots holding lines, the FIFO is at its almost-full
level and the sequencer has finished the playback, or the sequencer has finished
and every line read has been decoded. Once ARMED is 1 for a held word, it stays
1 until the word is released.

- A trigger at edge n while the block is armed at edge n + 2 releases the held
  word, which is on the sample port with smp_valid high at edge n + 4. This
  latency of 4 clk_smp cycles is the same on every clk_q phase.
- A trigger while WAIT_TRIGGER is 1 and the block is not yet armed is ignored
  and sets TRIGGER_EARLY. The word stays held for a later trigger.
- A trigger while no word is held for a trigger is ignored. So a second trigger
  while the released segment plays does nothing, and a trigger during the start
  hold of an entry without trigger wait does nothing.
- In revision 3 an ignored trigger while PLAYING is 1 and no word is held for a
  trigger sets TRIGGER_MISSED. Besides the cases above, this holds for a trigger
  after a START and before the first word is held, also where the first entry
  has trigger wait.
- trig_in is ignored during rst_n and the soft reset.

Soft reset
----------

A register write that sets SOFT_RESET resets the playback of all three domains:
sequencer, read control, line buffer, window, decoders, packer, sample FIFO,
trigger pipe and output stage, with PLAYING, ARMED, WAIT_TRIGGER, UNDERRUN,
TRIGGER_EARLY and TRIGGER_MISSED. It leaves the segment store, the link table,
START_ENTRY, the fill parser and the readback port alone.

The soft reset starts within 4 clk_smp cycles of the write, lasts at least two
clk_q cycles, ends on a clk_q rising edge no later than 20 cycles after the
write, so that every domain sees it, and
sees it end at the same time. From the cycle after the write until it ends,
fill_ready is low. smp_valid is 0 at every edge from the second after the write
until it ends. A packet that was under way then goes on
where it stopped, and a readback response under way completes as usual. After
it ends the block is idle, and the first word offered on the fill port can
transfer in the first cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - link-table write to the entry that the sequencer reads in the same clk_q cycle
     - the write lands one clk_q cycle later; the read returns the old entry
   * - rewrite of the entry being played
     - passes under way, and its remaining repeats, keep the old fields; the new
       entry acts the next time the sequencer reaches the entry, which for an
       entry that links to itself is its next pass if the write lands before
       that pass is fetched
   * - store write to a line that read control reads in the same clk_q cycle
     - the write lands one clk_q cycle later; the read returns the old word of
       that bank
   * - store write to a line of a playing segment
     - each bank word of a line read plays as it was when read, so a pass plays
       each 4-byte word wholly old or wholly new; a line is read at most 17
       lines before the line whose samples are on the sample port
   * - readback during or after a write on the fill port
     - returns the written value, because the fill port keeps order
   * - readback of the store or the link table during playback
     - returns the stored value, and playback is not slowed
   * - START while PLAYING
     - ignored
   * - trigger before armed, or a second trigger
     - see Trigger
   * - soft reset during a fill packet or a readback response
     - the packet pauses and resumes after it; the response completes
   * - rst_n during a fill packet or a readback
     - both are lost
   * - STATUS write that clears a flag whose event sets it at the same edge
       (from revision 2)
     - the flag stays set
   * - readback of STATUS after a clearing write (from revision 2)
     - returns the flag clear unless its event is seen from edge n + 3 or
       later
   * - STATUS write that clears both flags (revision 2)
     - both flags are seen clear from edge n + 3
   * - STATUS write that clears some or all of bits 3 to 5 (revision 3)
     - each flag cleared is seen clear from edge n + 3, and the others stay
   * - STATUS write during or just before rst_n or a soft reset (from revision 2)
     - the reset clears every flag; a clear that reaches them during the
       reset changes nothing
   * - STATUS write in the first packet accepted after rst_n or a soft reset
       (from revision 2)
     - takes effect like any other
   * - trigger during playback with no word held, and a STATUS word at edge n
       that clears TRIGGER_MISSED (revision 3)
     - a trigger at edge n or later leaves the flag set; one at n - 1 or
       earlier is cleared
   * - trigger next to the START word, which transfers at edge s (revision 3)
     - a trigger at edge s or later sets TRIGGER_MISSED; one at s - 1 does
       not
   * - trigger next to the last word of a playback, on the sample port at
       edge p (revision 3)
     - a trigger at edge p - 2 or earlier sets TRIGGER_MISSED; one at p - 1
       or later does not
   * - trigger while a word is held for a trigger and not yet armed (revision 3)
     - sets TRIGGER_EARLY and not TRIGGER_MISSED
