Codling-BHD interface
=====================

Codling-BHD has one clock, one reset, two tracklet inputs, one hit-count and
configuration input, and one trigger output. All ports are sampled or driven
at the rising edge of ``clk``. Cycle numbers below count rising edges, and a
word "arrives in cycle c" when it is on the port during cycle c and is sampled
at the edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - clk
     - in
     - 1
     - east
     - core clock (8.32 ns), shift clock (40 ns) in shift mode
   * - rst_n
     - in
     - 1
     - east
     - reset, active low, asynchronous assertion
   * - near_valid
     - in
     - 1
     - west
     - near-station word valid
   * - near_data
     - in
     - 64
     - west
     - two near-station tracklets
   * - far_valid
     - in
     - 1
     - north, west of the notch
     - far-station word valid
   * - far_data
     - in
     - 64
     - north, west of the notch
     - two far-station tracklets
   * - hit_valid
     - in
     - 1
     - south
     - hit-stream word valid
   * - hit_config
     - in
     - 1
     - south
     - the word is a configuration word
   * - hit_data
     - in
     - 32
     - south
     - count word or configuration word
   * - hit_orbit
     - in
     - 1
     - south
     - orbit marker, with the count word of slot 0
   * - trig_valid
     - out
     - 1
     - notch inner edges
     - trigger word or status reply valid
   * - trig_status
     - out
     - 1
     - notch inner edges
     - the word is a status reply
   * - trig_data
     - out
     - 32
     - notch inner edges
     - trigger word or status reply
   * - scan_en
     - in
     - 1
     - east
     - scan shift enable
   * - test_mode
     - in
     - 1
     - east
     - test mode: reset bypass, clock gates open
   * - scan_in
     - in
     - 8
     - east
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - east
     - scan chain outputs

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block
     - minimum
   * - near_valid, near_data
     - 3.7 ns input
     - 0 ns
   * - far_valid, far_data
     - 4.2 ns input
     - 0 ns
   * - hit_valid, hit_config, hit_data, hit_orbit
     - 3.3 ns input
     - 0 ns
   * - trig_valid, trig_status, trig_data
     - 4.2 ns output
     - 0 ns

Every input is assumed driven by an ``sg13g2_buf_4`` and every output loaded
with 10 fF. In shift mode, ``scan_in`` and ``scan_out`` have 8.0 ns budgets
against the 40 ns shift clock.

Tracklet words
--------------

A tracklet is 32 bits. A station word holds tracklet 0 of the word in bits
31:0 and tracklet 1 in bits 63:32.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - present
   * - 30:16
     - position, 15-bit two's complement
   * - 15
     - zero (ignored)
   * - 14:0
     - angle, 15-bit two's complement

A station sends a word with ``near_valid`` (or ``far_valid``) high, in any
cycle of a slot's window, at most two words a window. There is no
backpressure.

Hit stream
----------

.. list-table::
   :header-rows: 1

   * - hit_valid
     - hit_config
     - hit_orbit
     - phase
     - meaning
   * - 0
     - x
     - x
     - any
     - no word
   * - 1
     - 0
     - 0
     - 0
     - count word of the slot
   * - 1
     - 0
     - 1
     - any
     - count word of slot 0 with the orbit marker
   * - 1
     - 0
     - 0
     - 1, 2
     - stray count word: dropped, counted
   * - 1
     - 1
     - x
     - 1, 2
     - configuration word
   * - 1
     - 1
     - x
     - 0
     - stray configuration word: dropped, counted

A count word holds count h of station half h in bits 8h + 7 to 8h, unsigned.
``hit_orbit`` is read only with ``hit_valid`` high and ``hit_config`` low.

Configuration packets
---------------------

A header word has bit 31 set. Payload words have bit 31 clear, so a payload
word that reaches an idle parser is never taken as a header.

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - 31
     - 1
   * - 30:24
     - opcode
   * - 23:16
     - index
   * - 15:0
     - argument

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - index
     - argument
     - payload words
   * - 0x01
     - template write
     - template t
     - bit 0: enable
     - 4: position low, position high, angle low, angle high, each in bits
       15:0 (bits 30:16 ignored)
   * - 0x02
     - threshold write
     - half h (0 to 3)
     - bits 7:0 gain (4.4), bits 15:8 offset
     - 0
   * - 0x03
     - shift write
     - ignored
     - bits 3:0: k
     - 0
   * - 0x04
     - control write
     - ignored
     - bit 0: run
     - 0
   * - 0x05
     - read
     - register r
     - ignored
     - 0

Header bits that no field names are ignored.

Packet errors, each counted in the packet error counter:

- an unknown opcode (the header is dropped),
- a template index of ``TEMPLATES`` or more, or a half of 4 or more (the
  packet is consumed and writes nothing),
- a payload word at an idle parser (dropped),
- a header where a payload word was expected (the open packet is abandoned,
  writes nothing, and the new header starts a packet).

A packet's words need not be in consecutive cycles. Count words, idle cycles
and stray words may come between them.

Status registers
----------------

.. list-table::
   :header-rows: 1

   * - r
     - content
   * - 0
     - bits 31:24 0xB4 (identity), 23:16 TEMPLATES, 7:4 revision (0 in
       release 1.0, 1 in release 1.1), 3 mask valid (that of the last
       trigger word; a synchronizing marker clears it), 2 learning orbit in
       progress, 1 synchronized, 0 run
   * - 1
     - marker errors (unexpected and missing markers)
   * - 2
     - dropped crossings
   * - 3
     - packet errors
   * - 4
     - stray words (count words outside phase 0, configuration words in
       phase 0)
   * - 5
     - reply queue overflows
   * - 6
     - dropped station words (third and later words in a window, both
       stations)
   * - 7
     - bits 3:0 shift k
   * - 8 to 11
     - half r - 8: bits 7:0 gain, 15:8 offset
   * - others
     - zero

Bits that the table does not name read zero.

Counters are 16 bits, saturate at 0xFFFF, and are cleared only by reset.
Stray words are counted whether or not the block is synchronized. Dropped
station words are counted only while it is synchronized, because tracklet
words are ignored before that. A status bit or register that changes within
four cycles of a read's header may show either value in the reply. All
written values read back as last written, whether or not they apply yet.
Templates cannot be read back.

Trigger stream
--------------

In every cycle, ``trig_*`` carries one of:

.. list-table::
   :header-rows: 1

   * - phase
     - trig_valid
     - trig_status
     - trig_data
   * - 2
     - 1
     - 0
     - trigger word of slot s - 2
   * - 0, 1
     - 1
     - 1
     - status reply
   * - any
     - 0
     - 0
     - zero

A trigger word leaves in phase 2 of every window while the block is
synchronized, for every crossing of the orbit, including crossings with no
tracklets, except crossings dropped at a resynchronization. The first trigger
word after a first marker is that of slot 0, in phase 2 of slot 2.

.. list-table::
   :header-rows: 1

   * - bits
     - trigger word field
   * - 11:0
     - slot number
   * - 15:12
     - veto bits, bit 12 + h for half h
   * - 16
     - halo
   * - 17
     - clean crossing. Release 1.1 also clears it when bit 31 is set.
   * - 22:18
     - matched-pair count
   * - 30:23
     - template group hits, bit 23 + g for group g
   * - 31
     - input error

Reply timing
------------

A read whose header arrives in cycle c is queued at the end of cycle c + 1,
with the register's value at that time. The reply leaves in the first cycle
d >= c + 3 whose phase is 0 or 1 and that no earlier reply takes. If four
replies are already waiting when a read is queued, the read gets no reply and
the overflow counter counts it. At two configuration words a window, the
queue cannot overflow. A counter event whose cause arrived at the ports at
least four cycles before a read's header is included in that read's value; a
nearer one may or may not be. Nothing that arrives in or after the cycle of a
read's header is included in its reply.

The phase of an output cycle is its timebase phase in one alignment. The
output of cycle t follows the alignment of the last synchronizing marker at or
before cycle t - 2 (see the specification, Dropped crossings). Where no
marker came at or before cycle t - 2, the phase counts from reset, so replies
work unsynchronized. A resynchronization moves the phase, and a waiting reply
then takes the next phase-0 or phase-1 cycle of the new alignment.

Reset
-----

``rst_n`` must stay low for at least 4 clock cycles. From the assertion of
``rst_n`` until the end of the second cycle after it rises, no port accepts a
word and ``trig_valid`` is low. Words in the third cycle after ``rst_n`` rises
are accepted. Reset clears the templates, the thresholds, the shift, the run
bit, the counters, the reply queue and the parser, but not the SRAMs.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - where
     - outcome
   * - template write and matcher pass
     - template registers
     - the write commits between the last pass of slot S and the first of slot
       S + 1 (S: slot of the packet's last word), so crossing S + 1 and later
       use all of the new template and crossing S and earlier all of the old
   * - threshold or shift write and the updater
     - gain, offset and shift
     - the update of slot S + 1 and later slots uses the new values, slot S
       and earlier the old
   * - control write and the decision unit
     - run bit
     - the trigger word of slot S + 1 and later ones use the new run bit
   * - two writes to one register in the same slot
     - any configuration register
     - the later packet wins
   * - bank write-back and bank read
     - occupancy SRAM
     - never in one cycle: write-backs in phase 0, reads in phase 1, and
       phase 2 idle. A read's data is captured two cycles after the read, in
       the cycle that writes back the slot before it, possibly to the same
       bank; the write does not disturb the captured data.
   * - mask write and mask fetch
     - mask SRAM
     - word w is written in phase 0 of slot 16w + 17 (word 222 in phase 0 of
       slot 1 of the next orbit) and fetched in phase 1 of slot 16w + 1 of the
       next orbit, so every fetch returns the word built in the orbit before
   * - status reply and trigger word
     - output register
     - never: replies use phases 0 and 1, trigger words phase 2
   * - configuration write and synchronizing marker
     - any configuration register
     - a write whose last word arrives within four cycles before a
       synchronizing marker applies from slot 0 or slot 1 of the new
       alignment: the order is free. With several such markers, the order is
       free for slot 0 of each, and every later crossing uses the new value
   * - status read and counter event
     - counters
     - events four or more cycles before the read are counted in the reply;
       nearer ones: the order is free
   * - reset and a configuration packet
     - parser
     - the packet is cut and writes nothing; its later payload words are
       dropped and counted as packet errors
   * - reset and a crossing or update in flight
     - whole block
     - the crossing gets no trigger word and no counter counts it; an SRAM
       write in flight is lost
   * - marker and crossings in flight
     - pipeline
     - at a resynchronization in cycle c, crossings whose windows began in
       cycles c - 6 to c - 1 get no trigger word and are counted as dropped,
       and the output of cycle c + 1 follows the old alignment
   * - marker and updates in flight
     - occupancy SRAM
     - an access in the marker's cycle follows the old schedule, and updates
       whose read came in or before that cycle write nothing; from the next
       cycle to the end of the marker's window there is no SRAM access, and
       slot 0 is learned without a read
