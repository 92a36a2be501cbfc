MAINLAND-IFEC plan
==================

MAINLAND-IFEC is the receive-side inner-FEC subsystem of a 1.6T-DR8 optical DSP, built in ASAP7 at
1.1816 GHz. One lane partition, ``ifec_lane``, is hardened once and placed eight times in a row
under the top, ``ifec_top``. Each lane takes 96 PAM4 symbols a cycle from the equalizer as 192 soft
bits and returns eighteen 10-bit RS(544,514) symbols a cycle to the host's RS decoder. In FEC mode
the stream is deinterleaved and decoded by two Chase decoders for extended Hamming(128,120). In
plain mode the far end sends hard decisions with the parity positions padded, and the stream takes
a bypass path of exactly the same latency. The far end may change mode at a marker, and the lanes
follow with no lost, repeated or damaged codeword.

Ports and registers are in :doc:`interface`. Review findings and the tests that cover them are in
:doc:`design_review`.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_lane``
     - 0.8462 ns (1.1818 GHz)
     - All datapath, sequencer, deskew, counters and registers
   * - ``clk_reg``
     - 10 ns
     - The host half of the register port; asynchronous to ``clk_lane``

The line runs at 113.4375 GBd, or 1.181640625 GHz for 96 symbols a cycle. We take 0.8462 ns, which
is at or above both that and the required 1.1816 GHz. In scan shift both clocks run at 10 ns.

A lane carries 192 bits a cycle. Of each 2-cycle block of 384 bits, 360 are data, and one block in
``1 + 136 G`` is a marker. At ``G = 8`` the eight lanes deliver
``8 x 180 x 1088/1089 / 0.8462 ns = 1700.2 Gb/s``.

Line format
-----------

Blocks and codewords
~~~~~~~~~~~~~~~~~~~~

A block is two cycles of 192 soft bits, numbered 0 to 383 from the first bit of its first cycle.
It holds three codewords: codeword ``c`` (0 to 2) is block bits ``128c`` to ``128c + 127``, so
codeword 1 straddles the two cycles. Within a codeword, bits 0 to 119 are data and 120 to 127 are
parity. Data bit ``j`` of codeword ``c`` is block data bit ``120c + j``, which leaves on output
bit ``120c + j`` of the block.

The code is the extended Hamming code with this parity-check matrix. Position ``j`` has the 7-bit
column ``h(j)``:

- data positions 0 to 119 take the 120 values from 3 to 127 that have two or more bits set, in
  rising order (``h(0) = 3``, ``h(1) = 5``, ``h(2) = 6``, ``h(3) = 7``, ``h(4) = 9``, ...);
- check position ``120 + k`` takes ``1 << k`` (``k`` = 0 to 6);
- position 127, the overall parity, takes 0.

A word is a codeword when the XOR of ``h(j)`` over its set bits is 0 and its 128 bits have even
parity. The far end computes the seven check bits as the syndrome of the data and then the overall
parity bit.

Markers
~~~~~~~

A marker period is one marker block and then ``136 G`` data blocks, ``2 (1 + 136 G)`` cycles.
``G`` is ``CONFIG.groups``: 8 on the line (2178 cycles), 1 in most simulation runs (274 cycles).

Before interleaving, the marker block's first cycle carries the 64-bit sync pattern
``0xE4B16A3D0F97C258`` in soft bits 0 to 63 (bit ``i`` of the pattern in soft bit ``i``). Its second
cycle carries five copies of a 9-bit field in soft bits 0 to 44 (copy ``k`` in bits ``9k`` to
``9k + 8``). All other bits of the marker block are 0.

.. list-table:: Field bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 1:0
     - ``countdown``
     - 2 or 1 before a switch, else 0
   * - 2
     - ``pending``
     - Mode after the announced switch
   * - 3
     - ``current``
     - Mode of the data blocks of this period
   * - 5:4
     - ``index``
     - Marker index modulo 4, equal in all lanes
   * - 8:6
     - ``lane``
     - Lane number

Each field bit is read as the majority of its five copies, from the hard decisions.

For a switch at marker ``M`` the far end sends countdown 2 at ``M - 2`` and 1 at ``M - 1``, both with
the new mode as ``pending``, and ``M`` carries the new mode as ``current`` in all eight lanes. The
data blocks after ``M`` are in the new mode. A new announcement may start at ``M``, so switches are at
least two periods apart.

Interleaving
~~~~~~~~~~~~

Branch ``b`` (0 to 2) is soft bits ``64b`` to ``64b + 63`` of each cycle. The far end delays branch
``b`` by ``40b`` cycles, in both modes and for marker blocks too. We delay branch ``b`` by
``80 - 40b`` cycles, so every bit is delayed 80 cycles and blocks are whole again. Branch 0 is
undelayed on the line, so the sync pattern and the field are read from the raw stream before the
deinterleaver.

Plain mode
~~~~~~~~~~

In plain mode the far end sends each data bit as a hard decision (reliability 3) and fills the eight
parity positions of each codeword with zeros. The bypass path drops those positions.

RS codewords
~~~~~~~~~~~~

The host's RS(544,514) codewords are striped over the eight lanes: symbol ``k`` of a codeword goes to
lane ``k mod 8``, so a codeword takes 68 consecutive symbols of each lane. Lane symbols are counted
from 0 at the first symbol of the first data block after a marker, and lane symbol ``n`` starts a
codeword where ``n mod 68 = 0``. A period holds ``136 G x 36 / 68 = 72 G`` codewords, so every period
starts with a codeword. Output cycle ``c`` of a period (counting data cycles only) holds lane symbols
``18c`` to ``18c + 17``; ``rsd_cw_start`` is high where one of them is a multiple of 68, at symbol
offset ``(68 - 18c mod 68) mod 68``. The pattern repeats every 34 data cycles.

The two cycles of a marker block leave with ``rsd_valid`` low; ``rsd_marker`` is high on the first.
Once deskew is done this holds for every marker block, also ahead of a period that is not
delivered, such as the period of lock.

Lane partition
--------------

.. list-table:: Units, in order along the data
   :header-rows: 1

   * - Unit
     - Module
     - Cycles
   * - Input register at the north edge
     - ``ifec_lane``
     - 1
   * - Aligner
     - ``am_lock``, ``bit_aligner``
     - 3
   * - Deinterleaver, 9 x 128x64
     - ``deinterleaver``
     - 84
   * - Codeword gearbox
     - ``cw_gearbox``
     - 1
   * - Chase decoders A and B
     - ``chase_decoder``
     - 16
   * - Output gearbox
     - ``out_gearbox``
     - 2
   * - Bypass path, 3 x 128x64
     - ``bypass_path``
     - matched to the four above
   * - Path select
     - ``path_select``
     - 1
   * - Deskew FIFO, 4 x 32x46
     - ``deskew_fifo``
     - 3 and the occupancy
   * - Output register at the north edge
     - ``ifec_lane``
     - 1

Aligner
~~~~~~~

The aligner looks for the sync pattern in the hard decisions at every one of the 96 symbol offsets
and at both cycle phases, over a window of two cycles. It works in three states:

- *Hunt*: the first match sets the offset and the phase, and the aligner moves to verify. The voted
  lane number must equal ``cfg_lane_id``.
- *Verify*: one period later the pattern must match again at the same offset, with the right lane
  number and an index one above the first. Then the lane is locked, and its own marker index
  counter is loaded with the index of this marker. Otherwise it goes back to hunt. That marker is
  not taken as the first match of the new hunt.
- *Locked*: at each expected marker slot the index counter steps by one. The marker is good when the
  pattern matches exactly at the locked offset, the lane number is right and the voted index equals
  the counter. Three bad markers in a row return the lane to hunt, and the third is not taken as the
  first match of the new hunt. Each bad marker while locked pulses ``sts_marker_loss``.

While locked, the aligner delivers each cycle's 576 bits shifted to the block boundary, with flags
for the first cycle of a block and for marker blocks. The marker block's tag, the lane's own marker index,
travels with it to the path select. The
pattern is matched exactly, so a bit error in it makes a bad marker.

Marker reports
~~~~~~~~~~~~~~

A locked lane reports every marker slot on ``seq_mk_*`` (``seq_mk_valid`` for one cycle, with
``good``, the lane's index, and the voted current mode, pending mode and countdown). The marker that
completes lock is reported too. An unlocked lane reports nothing.

Deinterleaver
~~~~~~~~~~~~~

Branch ``b`` is written to its three 128x64 memories at the address of a free-running 7-bit counter
and read ``80 - 40b`` cycles later, plus the memories' read pipeline. Every bit leaves 84 cycles after
it left the aligner, as the memory's read data, which is also the first stage of the codeword
gearbox. The counter is never gated, so a path that is woken addresses correctly at
once and is full after 84 cycles. No memory reads the address that it writes in the same cycle.
The flags and tag of the aligner are delayed alongside the data, but a loss of lock takes effect
with branch 2's delay of 4 cycles less one, so a block leaves valid only if all three branches of
both its cycles were written while the lane was locked. A lock still in flight when an earlier
loss of lock takes effect is dropped.

Decoders
~~~~~~~~

The codeword gearbox passes codeword 0 to decoder A on a block's first cycle, and codewords 1 and 2 to
decoders A and B on its second. Each decoder is a pipeline of 16 cycles.

For each codeword the decoder:

1. finds the ``LRP_COUNT`` least reliable positions (lowest index first among equal reliabilities);
2. forms the ``2^LRP_COUNT`` test patterns, where pattern ``p`` flips least reliable position
   ``i`` when bit ``i`` of ``p`` is set;
3. for each pattern, computes the syndrome and overall parity of the flipped word. Even parity and
   a zero syndrome is a codeword as it stands. Odd parity is corrected by flipping the position whose
   column equals the syndrome (position 127 for a zero syndrome). Even parity with a non-zero
   syndrome gives no candidate;
4. gives each candidate the metric ``sum of (2 r + 1)`` over the positions in which the candidate
   differs from the received word, where ``r`` is the position's reliability (a position flipped by
   the pattern and again by the correction does not count);
5. takes the candidate of least metric, and the lowest pattern among equals. If no pattern gives a
   candidate, or the least metric is above ``METRIC_LIMIT`` (7), the codeword is uncorrectable and its
   hard decisions pass unchanged.

The decoder outputs the 120 data bits, the number of positions changed (0 to ``LRP_COUNT + 1``, over
all 128 positions) and the uncorrectable flag. The cost ``2 r + 1`` makes every flip cost
something. With the limit, a word whose best candidate changes a reliable bit beside a flipped one
is reported uncorrectable.

``LRP_COUNT`` is set in ``ifec_pkg`` within 1 to 3; throughput does not depend on it. We set it to
1 from the first full synthesis of the lane. At 2 the lane came to about 35,000 cells, and each
decoder shrinks by about 1,800 cells at 1, which brings the lane nearest the 26,000-cell estimate.

Output gearbox and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~

The output gearbox packs the three 120-bit results of a block into two 180-bit words. The bypass
path writes the 192 hard decisions of each cycle into three 128x64 memories, one a branch, and reads
each branch at the delay that brings its blocks to the path select in the same cycle as the FEC
path's. It then drops the parity positions of each codeword and packs the 360 data bits in the same
order. Both paths carry the same blocks at the same time.

Path select and switching
~~~~~~~~~~~~~~~~~~~~~~~~~

The path select holds a table of four commands, one for each marker index. A sequencer command
(``seq_cmd_*``) writes the entry of its index, replacing what was there. While the lane is unlocked
the table is empty and commands are dropped.

When a marker block reaches the path select, the entry of its tag's index, if valid, is applied and
cleared: the lane selects the entry's target from the marker block's first cycle on. A change made
by a hold command pulses ``sts_repair``. The entry is applied whatever the marker's own fields say,
because the lane's index counter, and not its reading of this marker, decides which marker it is.

After a lane locks, its path is unset and its output invalid until the first command is applied
at a marker block. A lane's own reading of a marker never sets its path, so one misread field in a
relocking lane cannot send a period by the wrong path. The period in which a lane locks is not
delivered.

A path is awake while it is selected, while a valid table entry targets it, while the lane is
unlocked, and while its path is unset after lock. Otherwise it is clock-gated: the deinterleaver memories and both decoders for FEC, the
bypass memories and logic for plain. A path is woken by the command that names it, at least one
period less the report loop before its marker reaches the path select, which is more than the 105
cycles that it needs to fill.

Only blocks that leave by the FEC path count corrected bits and uncorrectable codewords on
``sts_corrected`` and ``sts_uncorrectable``, on their first cycle. Marker blocks count nothing.

Deskew FIFO
~~~~~~~~~~~

The FIFO is four 32x46 memories side by side, 32 entries of 184 bits (data, valid, codeword start,
marker), written every cycle. While ``dsk_rd_en`` is low the write address returns to 0 at every
marker block, ``dsk_marker`` pulses, and nothing is read. The marker block that completes lock is
written and reported too. When ``dsk_rd_en`` rises the lane reads from
address 0 on, one entry a cycle, and writing runs on without restarting. ``rsd_valid`` is low
while ``dsk_rd_en`` is low.

Top
---

Sequencer
~~~~~~~~~

The sequencer sits at the centre of the spine. A round starts with the first marker report from
any lane and takes the reports of the next 32 cycles, which covers the lane skew. Reports of good
markers decide. A lane with a bad marker abstains, but its report still carries its own marker
index, which is exact while it is locked.

- ``k`` is the index reported by the lowest-numbered good lane, or by the lowest-numbered lane if
  no report is good.
- A field value holds when more than half of the good lanes report it.
- The line mode is unknown after reset. It becomes the current mode that holds. When neither holds,
  it takes the target of a remembered switch whose marker is ``k`` or ``k - 1``, since that switch
  has taken place; otherwise it is unchanged.
- A remembered switch for marker ``M`` is kept only while ``k`` is ``M - 2`` or ``M - 1``. It is
  forgotten in any other round, after the line mode has been updated, and when no round starts for
  one and a half periods. That silence also makes the line mode unknown again.

A round with a good report issues its commands as registered broadcasts. Each passes one register
stage on its way to every lane, halfway between the centre and the lane, so it reaches all eight
lanes in the same cycle, one cycle after the sequencer's own register:

1. countdown 2 holds: switch at ``k + 2`` to the pending mode that holds, and remember it; in the
   next cycle, a hold command for ``k + 1`` with the line mode, if it is known;
2. countdown 1 holds: switch at ``k + 1`` to that pending mode, and remember it;
3. a remembered switch is for ``k + 1``: issue it again;
4. otherwise, if the line mode is known: a hold command, index ``k + 1``, target the line mode.

A pending mode that equals the current mode never comes with a countdown, so when a countdown holds
but neither pending mode does, the switch goes to the mode other than the line mode. With the line
mode unknown, such a countdown is ignored.

The hold command repairs a lane that missed a switch, relocked during one, or read a mode wrongly.
Only a majority of the good lanes moves a lane's path, never the lane's own reading. The line mode
is never guessed, so after reset or a long silence no lane delivers data until a current mode has
held in a round.

The command reaches the lanes about 41 cycles after the marker left their aligners, and the marker
reaches the path select about 107 cycles after it left the aligner, so a command is always in the
table before its marker arrives, and a switch at ``M`` is applied on the marker block ``M`` in every
lane.

Deskew controller
~~~~~~~~~~~~~~~~~

The controller opens a 24-cycle window at the first ``dsk_marker`` report. If all eight lanes report
inside it, it raises ``dsk_rd_en``, a registered broadcast through the same stage as the
sequencer's commands, so every lane reads its marker entry in the same cycle. Otherwise it discards the reports and tries again at the next marker, so reports
from two periods are never paired. ``dsk_rd_en`` falls when any lane loses lock, since the RS
codewords are striped across all eight lanes. Up to 23 cycles of lane skew are covered: 32 entries
less the control loop and a margin.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

Lane events (``sts_corrected``, ``sts_uncorrectable``, ``sts_marker_loss``) reach three 32-bit
saturating counters a lane through a pipeline in the south channel. A read clears a counter; an
increment in the cycle of the read is kept.

Spine
~~~~~

The equalizer buses go from the north pins straight to the partitions' input registers. The 1464
output bits of the eight lanes go east through two register stages, the same depth for every lane,
to the ``rsdN_*`` pins on the east edge.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Aligner, after the input register's edge
     - 3
   * - Deinterleaver
     - 84
   * - Codeword gearbox, decoders, output gearbox
     - 1 + 16 + 2
   * - Path select
     - 1
   * - Deskew FIFO and control loop of the latest lane, with the broadcast stage
     - 3 + 5
   * - Output register, spine
     - 1 + 2
   * - Total
     - 118

The count runs from the ``clk_lane`` edge at which the input register takes the first bit of the
latest lane's marker block on ``eqN_soft`` to the edge that raises ``rsdN_marker``. The limit is 127
cycles, from the top input pins to the top output pins in either mode, with the deskew occupancy
of the latest lane, which is the control loop only. The decoder may therefore grow to 25 cycles.
The bench measures 118 cycles, and 117 for some combinations of the lanes' symbol offsets.
