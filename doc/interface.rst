Interface
=========

Bellwort-PRACH takes correlation profiles and in-band configuration on one 128-bit AXI4-Stream, and returns one 64-bit AXI4-Stream report at the end of every beam sweep. Everything below is seen at the ports. The block has no other registers that software can reach, because all configuration travels in the input stream.

Ports
-----

Every port is synchronous to ``core_clk``. Inputs are registered at the boundary, outputs are driven straight from flip-flops, and no combinational path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - 1228.8 MHz functional clock, 200 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - west
     - reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs
   * - ``s_axis_tdata``
     - in
     - 128
     - north
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - input stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - input stream ready, from a flip-flop
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - report data
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - report valid, from a flip-flop
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a report
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - report ready

A beat transfers on a rising edge of ``core_clk`` at which both ``tvalid`` and ``tready`` are high. The block never drops ``m_axis_tvalid`` or changes ``m_axis_tdata`` or ``m_axis_tlast`` while a beat waits for ``m_axis_tready``. The source of the input stream may hold ``s_axis_tvalid`` low between any two beats.

Input stream
------------

Packets
~~~~~~~

A packet is a run of beats whose last beat has ``s_axis_tlast`` high. Its first beat is the header, and bits 127:120 of the header give the packet type. Bits that the tables below do not name are reserved. The source sends them as zero and the block ignores them.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Beats
     - Header fields
   * - null
     - 0x00
     - 1
     - none
   * - occasion
     - 0x01
     - 1 + 256 x roots
     - analog beam (7:0), occasion index in the sweep (15:8)
   * - roots
     - 0x02
     - 1
     - roots per occasion (2:0), 1 to 4
   * - zone table
     - 0x03
     - 17
     - entries in use (6:0), 0 to 64
   * - threshold
     - 0x04
     - 1
     - T (11:0), unsigned; shift s (21:16)
   * - sweep length
     - 0x05
     - 1
     - occasions per sweep (7:0), 1 to 255

The null packet has no effect. It is not counted and does not touch the sweep. A null packet without ``tlast`` is a packet of the wrong length (see Framing and errors). It exists so that a source can resynchronize the block after a reset (see Reset).

Occasion data
~~~~~~~~~~~~~

An occasion packet carries one profile of 256 delay words for each configured root, root 0 first and delay 0 first, so beat 1 + 256 x r + d holds delay d of root r. The root count is the one in force when the header is read. Each delay word holds the four sub-arrays' complex correlations.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - sub-array 0, I and Q
   * - 47:32, 63:48
     - sub-array 1, I and Q
   * - 79:64, 95:80
     - sub-array 2, I and Q
   * - 111:96, 127:112
     - sub-array 3, I and Q

I and Q are 16-bit two's complement.

Zone table
~~~~~~~~~~

The 16 beats after the header carry 64 entries of 32 bits, four to a beat. Entry e lies in beat 1 + e / 4 (integer division), at bits 32 x (e mod 4) + 31 down to 32 x (e mod 4).

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 5:0
     - preamble
   * - 15:8
     - first delay
   * - 23:16
     - last delay
   * - 25:24
     - root

Only entries 0 to count - 1 are used, and the rest are ignored. A zone whose root the occasion does not carry never detects. The used entries must be sorted by root and then by delay. For each used entry, first delay <= last delay. For each used entry after the first, either its root is greater than the root of the entry before it, or the roots are equal and its first delay is greater than the last delay of the entry before it. Zones of one root therefore never overlap. Several entries may name the same preamble.

A zone table whose count exceeds 64, whose entries break a rule, or whose packet ends at the wrong length leaves the zone table marked invalid. While it is invalid, occasions are still searched but no zone detects, and every report of such a sweep has its invalid-table flag set. The next good zone table makes the table valid again. After reset the zone table is invalid.

Settings and defaults
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - After reset
     - Legal values
     - Packet
   * - roots per occasion
     - 4
     - 1 to 4
     - roots
   * - zone table
     - invalid
     - see above
     - zone table
   * - T
     - 0
     - 0 to 4095
     - threshold
   * - s
     - 0
     - 0 to 63
     - threshold
   * - sweep length L
     - 1
     - 1 to 255
     - sweep length

A roots packet with a value outside 1 to 4, or a sweep length packet with a length of 0, is discarded and counted, and the setting keeps its value.

Settings apply in stream order. An occasion uses the roots, T, s and sweep length in force when its header is read, and the zone table in force when it is searched. The block copies the small settings into the buffer side that receives the occasion, so roots, threshold and sweep length packets do not wait for searches. Each is taken in the cycle in which it is offered, unless ``s_axis_tready`` is low because the two-beat input buffer is full behind an earlier packet that is held off (a zone table waiting for searches, an occasion waiting for a free side, or a header under the backlog hold-off of Sweeps) or behind a run of header-only occasion packets, each of which takes two cycles to read. A zone table packet is held off: after its header has been accepted, ``s_axis_tready`` stays low until every occasion accepted before it has finished its search. No search can therefore run while a zone table loads, and every occasion accepted after the packet is searched with the new table.

Framing and errors
~~~~~~~~~~~~~~~~~~

The first beat after a beat with ``tlast`` is a header. Each type fixes the length of its packet, the occasion through the root count in force.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on the expected last beat
     - the packet is good
   * - ``tlast`` before the expected last beat (early)
     - the packet ends at that beat and is discarded; the next beat is a header
   * - no ``tlast`` on the expected last beat (missing)
     - the packet is discarded, together with every beat through the next beat with ``tlast``
   * - unknown type code
     - the packet is discarded through its first beat with ``tlast``
   * - roots outside 1 to 4, sweep length 0
     - the packet is discarded

Each discarded packet counts once. A discarded occasion counts in the occasions-discarded field of the report, any other discarded packet in the packets-discarded field. A discarded occasion is not searched, and its buffer side is reused. A zone table that is discarded for its length also leaves the zone table invalid. A zone table of the right length whose count or entries are bad is not counted, and only leaves the zone table invalid. A missing ``tlast`` costs the beats of the packet that follows, because the block cannot find a header inside them, but the occasion index realigns the sweep at the next occasion header (see Sweeps).

Sweeps
------

An analog beam sweep is a run of occasions with indices 0 to L - 1. The block keeps, for each of the 64 preambles, the strongest detection over the sweep, and reports the table when the sweep ends.

An occasion header opens a sweep when none is open. The open sweep ends in one of these ways.

.. list-table::
   :header-rows: 1

   * - Event
     - Sweep end
     - Short flag
   * - an occasion with index L - 1 ends, whether accepted or discarded
     - after that occasion
     - no
   * - an occasion header whose index is not greater than the last index of the open sweep
     - before that occasion, which opens the next sweep
     - yes
   * - a good roots or sweep length packet, or any zone table header
     - before that packet takes effect
     - yes

The last index of the open sweep is that of its latest occasion header with an index below L, whether that occasion was accepted or discarded. An occasion header whose index is L or more is an error. The occasion is discarded and counted as a discarded occasion, and it neither opens nor ends a sweep. Its data is still framed by its length.

Discards are counted in stream order. A report counts the packets discarded after the end of the previous sweep (or reset) up to the end of its own sweep, whatever the search state at the time, and the counts are frozen when its sweep ends. The invalid-table flag gives the state of the zone table when the sweep ends. That is the table that the sweep's occasions were searched with, because a zone table packet ends an open sweep before it changes the table.

A report is sent once its sweep has ended and every occasion accepted into it has been searched, after the reports of all earlier sweeps. The block does not wait for another occasion to arrive. A sweep that ended with no accepted occasion is still reported, with every entry empty.

While ``m_axis_tready`` is high, the search of an occasion of R roots ends within R x 4,352 + 384 cycles of the later of edge a + 3, where a is the edge that takes its last beat, and the end of the search before it. This is the Throughput bound taken per root, with 4,352 = 256 + 256 x 64 / 4. When no earlier report is waiting or being sent, the header of a report is offered at most 9 cycles after the later of two events: the edge that takes the beat that ends its sweep, and the end of the search of its last accepted occasion. Reports that wait are sent one after another, with a header every 86 cycles while ``m_axis_tready`` is high.

While three ended sweeps wait for their reports to start, the block reads no occasion, roots, sweep length or zone table header out of its two-beat input buffer, because each of them can end a sweep. The port can therefore take up to two more beats before ``s_axis_tready`` falls. Null, threshold and unknown-type headers are not held, but they are read in stream order behind a held header. The hold-off acts whenever sweeps end faster than their reports are sent, also with ``m_axis_tready`` high, for example on a run of header-only occasion packets that each end a sweep. Counted from the edge at which the beat that ends a sweep is taken until its report's header is offered, at most six sweeps wait.

Detection
---------

For each root, the noise sum is the exact sum of I^2 + Q^2 of every sub-array over the 256 delays, 48 bits wide. The root's threshold is (noise sum >> s) x T, computed exactly to 60 bits.

For each delay word, the block evaluates the 64 weight indices w. The weight selects rotations k1 = w[1:0], k2 = w[3:2] and k3 = w[5:4], and forms y = x0 + j^k1 x1 + j^k2 x2 + j^k3 x3, where xi is sub-array i and multiplication by j maps (I, Q) to (-Q, I). The power of y is I^2 + Q^2 with its four least significant bits dropped, 32 bits wide. A delay cell keeps its strongest weight, and on equal power the lower weight index.

A zone of the table covers delays first to last of its root. Its peak is the cell with the greatest power in the zone, and on equal power the cell with the lower weight index, then the earlier delay. Whether the zone detects depends on the release.

.. list-table::
   :header-rows: 1

   * - Release
     - The zone detects when its peak power
   * - 1.0
     - zero-extended, is at least the root's threshold
   * - 1.1
     - zero-extended, is at least the root's threshold, and is not zero

A detection carries the zone's preamble, the peak's power, weight index and delay, and the occasion's analog beam. Everything else in this document holds for both releases.

The threshold is zero whenever T is 0 or the noise sum is below 2^s. An all-zero profile (a muted occasion or an FFT flush) has a noise sum of zero, so in 1.0 every zone of its root detects with power 0 and the report carries a valid entry of power 0 for each of their preambles. In 1.1 a zone whose peak power is zero after the four dropped bits never detects, and its preamble's entry stays as it was, empty or holding an earlier detection of the sweep.

The 1.1 rule removes only peaks of zero power, so a threshold of zero still lets every nonzero peak detect, also on a weak profile. With every sub-array at I = 1, Q = 1 on every delay, for example, the noise sum is 2,048, so any s of 12 or more gives a threshold of 0 at every T. Weight 0 adds the four sub-arrays in phase to (4^2 + 4^2) >> 4 = 2, and every zone of that root detects with power 2. The shift must be chosen for the signal level, so that the noise sum shifted by s is not zero, to avoid such detections.

Over a sweep, each preamble keeps its first detection and replaces it only with a detection of strictly greater power. The earlier occasion therefore wins ties between occasions, and the earlier zone in search order wins ties between zones of one preamble in one occasion.

Report stream
-------------

A report is 65 beats: a header word, then one entry word for each preamble from 0 to 63. ``m_axis_tlast`` is high on the entry of preamble 63. The table is cleared as it is read out, so each report starts the next sweep from an empty table.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (no entry word sets this bit)
   * - 62
     - short sweep
   * - 61
     - zone table invalid
   * - 47:32
     - sweep number, counting reports from 0 after reset, wrapping at 65,536
   * - 31:24
     - occasions searched
   * - 23:16
     - occasions discarded, held at 255
   * - 15:8
     - other packets discarded, held at 255

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62
     - valid
   * - 61:30
     - power
   * - 29:22
     - analog beam
   * - 21:16
     - weight index
   * - 15:8
     - delay

Bits not named are zero. An entry without a detection is all zero.

Reset
-----

``core_rst_n`` is sampled on every rising edge. Call edge n the first edge that samples it low. The reset takes effect at edge n + 2: it clears every control register, the detection table's valid bits, both buffer sides' state and all counters, and restores the settings of the table above. Contents of the buffer SRAMs and of the detection table's register file are not cleared, because the valid bits and side state keep them from being read.

``s_axis_tready`` and ``m_axis_tvalid`` are low from edge n + 1, one edge before the logic behind them enters reset, so no beat is transferred while that logic is in reset. A beat transferred at edge n or n + 1 is lost with the rest of the block's state.

Call edge m the first edge that samples ``core_rst_n`` high again. The logic leaves reset at edge m + 2, and ``s_axis_tready`` is high from edge m + 2, so the first beat can be transferred at edge m + 3. ``core_rst_n`` must be held low for at least 4 cycles. Every register that the reset clears is cleared by then, since the clock gate of each such register is open while reset is active.

The source is not reset with the block, so the block cannot tell whether a packet was cut. After reset, the block discards every beat up to and including the first beat with ``tlast``, and counts none of them. After every reset the source must send one null packet before any other packet: if a packet was cut, the discard ends on that packet's last beat and the null packet is read as a header and ignored; otherwise the null packet itself ends the discard.

A report cut by reset is not resent. The receiver recognizes the cut by a header word (bit 63 set) arriving before the cut report's 65th beat.

Shared resources and order
--------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - buffer sides A and B
     - an occasion arriving while both sides hold occasions
     - the header and the first data beat can be taken into the two-beat input buffer, and ``s_axis_tready`` then stays low until a search ends; occasions are searched in the order in which they were accepted, and a side is written only when it is free
   * - buffer side after a discard
     - the next occasion
     - written into the same side, which holds nothing searchable
   * - zone table
     - a zone table packet while occasions wait or are searched
     - the packet's data beats wait until every earlier occasion's search has ended
   * - detection table
     - the drain of report N and the searches of sweep N + 1
     - the next search's noise pass can run during the drain, but its zone search waits until the drain has ended
   * - detection table
     - two detections of one preamble in one occasion
     - applied in search order; updates are spaced by at least 64 / LANES cycles and a read-compare-write takes three, so they never overlap
   * - report stream
     - reports of several ended sweeps
     - sent in sweep order, one after the other
   * - settings
     - a settings packet between two occasions
     - applies to the occasions after it in stream order only

Throughput
----------

The block has four lanes (see the Specification, Size). A four-root occasion is searched within 1,024 + 65,536 / 4 + 384 = 17,792 cycles, measured as the steady-state interval between the first beats of consecutive accepted occasions when four-root occasions are sent back to back and ``m_axis_tready`` is high. The shortest PRACH format leaves about 21,900 cycles between occasions. A report drain with ``m_axis_tready`` high runs during the next search's noise pass and costs no cycles.
