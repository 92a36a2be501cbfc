Interface
=========

This note gives what is seen at the ports and registers of ``ifec_top`` and of the lane partition
``ifec_lane``. The line format, the mode switch and deskew behind these ports are in the plan
(:doc:`plan`). Every number that a testbench needs is given once, here or in the plan.

Conventions
-----------

- Soft bit ``i`` of a 576-bit bus (``i = 0`` first in time) is ``soft[3i+2:3i]`` =
  ``{reliability[1:0], sign}``. ``sign`` is the hard decision (1 is a one). Reliability 0 is the
  least reliable, 3 the most.
- Output symbol ``s`` of a 180-bit bus (``s = 0`` first) is ``data[10s+9:10s]``. Output bit ``k`` of a
  block (0 to 359) is bit ``k mod 180`` of the block's cycle ``k / 180``.
- Mode 0 is FEC, mode 1 is plain.
- Every register is on ``clk_lane`` or ``clk_reg`` as stated. Resets are active low.

Top ports
---------

Lane ``N`` runs from 0 in the west to 7 in the east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_lane``
     - in
     - 1
     -
     - Lane clock, 0.8462 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 10 ns, asynchronous to ``clk_lane``
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - Resets the ``clk_lane`` domain: all lanes, the sequencer, deskew, counters and registers
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Resets the ``clk_reg`` half of the register port
   * - ``eqN_soft``
     - in
     - 576
     - ``clk_lane``
     - 96 PAM4 symbols from the equalizer
   * - ``eqN_valid``
     - in
     - 1
     - ``clk_lane``
     - ``eqN_soft`` carries line data. Low only when the equalizer has lost the line: the lane
       returns to hunt at once, without a marker loss. ``clk_lane`` is the line's own symbol clock
       over 96, so valid stays high while the line runs.
   * - ``rsdN_data``
     - out
     - 180
     - ``clk_lane``
     - Eighteen RS(544,514) symbols; undefined while ``rsdN_valid`` is low
   * - ``rsdN_valid``
     - out
     - 1
     - ``clk_lane``
     - ``rsdN_data`` carries decoded data
   * - ``rsdN_cw_start``
     - out
     - 1
     - ``clk_lane``
     - The cycle holds the first symbol of an RS codeword (offset rule in the plan)
   * - ``rsdN_marker``
     - out
     - 1
     - ``clk_lane``
     - First of the two empty cycles that stand for a marker block
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request, four-phase handshake with ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write (1) or read (0), held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Byte address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Opens every clock gate; 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - both
     - Chains 0 to 15 run through lanes 0 to 7 in turn, 16 to 18 are the top's ``clk_lane``
       flops, 19 its ``clk_reg`` flops
   * - ``scan_out``
     - out
     - 20
     - both
     - Chain outputs

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_lane``
     - in
     - 1
     - north
     - Lane clock
   * - ``rx_soft``, ``rx_valid``
     - in
     - 576, 1
     - north
     - From ``eqN_soft`` and ``eqN_valid`` with no flop between
   * - ``rsd_data``, ``rsd_valid``, ``rsd_cw_start``, ``rsd_marker``
     - out
     - 180, 1, 1, 1
     - north
     - From the lane's output register, to the spine
   * - ``rst_lane_n``
     - in
     - 1
     - east
     - Registered synchronous reset of the lane domain
   * - ``seq_mk_valid``
     - out
     - 1
     - east
     - One-cycle report of a marker slot (see the plan, marker reports)
   * - ``seq_mk_good``
     - out
     - 1
     - east
     - The reported marker is good
   * - ``seq_mk_index``
     - out
     - 2
     - east
     - Lane's marker index of the slot
   * - ``seq_mk_mode``, ``seq_mk_pending``, ``seq_mk_count``
     - out
     - 1, 1, 2
     - east
     - Voted current mode, pending mode and countdown of the marker
   * - ``seq_cmd_valid``
     - in
     - 1
     - east
     - Registered broadcast of a sequencer command, one cycle
   * - ``seq_cmd_index``, ``seq_cmd_target``, ``seq_cmd_hold``
     - in
     - 2, 1, 1
     - east
     - Marker index at which to select ``seq_cmd_target``; ``seq_cmd_hold`` marks a command that
       confirms the line mode rather than a switch
   * - ``dsk_locked``
     - out
     - 1
     - east
     - The lane's aligner is locked
   * - ``dsk_marker``
     - out
     - 1
     - east
     - One-cycle report: the lane wrote a marker entry to the deskew FIFO
   * - ``dsk_rd_en``
     - in
     - 1
     - east
     - Registered broadcast level: deskew done, read the FIFO
   * - ``cfg_groups``
     - in
     - 4
     - south
     - Marker spacing ``G`` in groups of 136 data blocks, static
   * - ``cfg_lane_id``
     - in
     - 3
     - south
     - The lane number, tied at the top
   * - ``sts_locked``
     - out
     - 1
     - south
     - Lock status
   * - ``sts_path``
     - out
     - 1
     - south
     - Path selected for the blocks now leaving the path select (1 plain)
   * - ``sts_corrected``
     - out
     - 4
     - south
     - Bits corrected in the block leaving by the FEC path, on its first cycle
   * - ``sts_uncorrectable``
     - out
     - 2
     - south
     - Uncorrectable codewords in that block, on its first cycle
   * - ``sts_marker_loss``
     - out
     - 1
     - south
     - One cycle for each bad marker while locked
   * - ``sts_repair``
     - out
     - 1
     - south
     - One cycle when a hold command changed the lane's path
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - Scan chains 0 to 15

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack`` is high. It then lowers
``reg_req``, and the block lowers ``reg_ack``. The next request may start once ``reg_ack`` is low.
Read data is valid on ``reg_rdata`` while ``reg_ack`` is high. The access itself takes place in the
``clk_lane`` domain. An acknowledge comes about 10 ``clk_reg`` cycles after the request.

Every ``reg_*`` input is registered on ``clk_reg`` at the port, and ``reg_ack`` and ``reg_rdata``
come from ``clk_reg`` registers. The request crosses to ``clk_lane`` through a two-flop
synchroniser. Address, write flag and data are held for the whole transfer and are sampled in
``clk_lane`` only once the synchronised request is seen. The acknowledge returns through a
two-flop synchroniser, and read data is loaded into the ``clk_reg`` read register as it rises. The
lane half holds its read data until the next access. After a lane reset it raises a reset note,
which also crosses through a two-flop synchroniser, and takes no request until the ``clk_reg``
half has answered it. The ``clk_reg`` half completes no transfer while the note or its answer is
high, so read data is steady across the edge that loads it, also when a lane reset meets a
transfer.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reads of an address that is not listed return 0,
and writes to it are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x1FEC0100``
     - Block identifier
   * - ``0x0004``
     - ``CONFIG``
     - RW
     - ``0x00000008``
     - [3:0] ``groups``: marker spacing ``G`` of every lane; other bits read 0
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - [7:0] lane locked, [15:8] lane path (1 plain), [16] deskew done, [17] target of the last
       sequencer command
   * - ``0x000C``
     - ``REPAIR``
     - W1C
     - 0
     - [7:0] a hold command changed lane ``N``'s path
   * - ``0x0100 + 16 N``
     - ``CORRECTED_N``
     - RC
     - 0
     - Bits corrected in lane ``N``, 32-bit saturating
   * - ``0x0104 + 16 N``
     - ``UNCORRECTABLE_N``
     - RC
     - 0
     - Uncorrectable codewords in lane ``N``, 32-bit saturating
   * - ``0x0108 + 16 N``
     - ``MARKER_LOSS_N``
     - RC
     - 0
     - Bad markers while locked in lane ``N``, 32-bit saturating

RO is read-only, RW read-write, W1C cleared where a one is written, RC cleared by a read.

``CONFIG.groups`` reaches every lane through registers along the row, at most four cycles after the
write, and the write is acknowledged after that. A lane that is locked then expects its next
marker at the new spacing, so a changed value drops lock after three markers and
the lanes relock. A lane that has found a marker counts its period against the spacing in force in
every cycle, so one that has already counted past a new, shorter spacing takes its next cycle as a
marker slot. While ``CONFIG.groups`` differs from the line's spacing, the lanes' output is not
defined until they relock. A value of 0 is not a supported spacing. A lane then takes every block as a
marker slot, so it never locks on a line that carries data blocks. On a line of marker blocks
alone, each index one above the last, it locks at the second marker but delivers nothing. None
of those markers reaches the lane's path select or deskew FIFO, so ``rsdN_valid`` and
``rsdN_marker`` stay low and deskew is never done.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read of a counter in the cycle of an increment
     - The read returns the count without the increment, and the counter is left holding the
       increment. Nothing is lost.
   * - A counter at ``0xFFFFFFFF`` and an increment
     - The counter stays at ``0xFFFFFFFF``.
   * - A write of ``REPAIR`` in the cycle that a repair event sets the same bit
     - The bit is set.
   * - A write of ``CONFIG`` during a mode switch
     - The switch completes or the lanes relock as above; the order is that of the cycles in which
       the write and the markers meet the lanes.
   * - ``rst_lane_n`` during a transfer
     - ``reg_ack`` stays low while the lane domain is in reset. If the acknowledge reaches the
       first flop of its ``clk_reg`` synchroniser at an earlier edge than the lane reset reaches
       the first flop of its own, the transfer completes as it would have without the reset, and
       a read returns the value read before the reset. A reset too short for ``clk_reg`` to take
       counts as later. Otherwise the held request is carried out after the reset ends, against
       the reset state, once the ``clk_reg`` half has answered the lane half's reset note, and
       then acknowledged. A read returns a reset value, and a write made before the reset is lost
       with the reset.
   * - ``rst_reg_n`` during a transfer
     - ``reg_ack`` and the port registers clear. A write that the lane domain had already seen is
       kept. A read of an RC counter that the lane domain had already carried out has cleared it,
       and that count is lost. The lane side ends its half of the handshake, and a request made
       after the reset is launched only once the synchronised acknowledge is low.
   * - A request in the first ``clk_reg`` cycle after either reset ends
     - It is carried out normally.

Resets
------

``rst_lane_n`` and ``rst_reg_n`` are asynchronous inputs. Each is brought through its own
two-flop synchroniser and used as a synchronous reset, so a reset needs its clock running and
takes effect two cycles after it is asserted. The lane reset reaches the partitions through
registered stages.

- While the ``clk_lane`` domain is in reset, every lane is unlocked, ``rsdN_valid`` is low,
  deskew is cleared, the counters and ``CONFIG``, ``REPAIR`` and the sequencer are at their reset
  values, and ``reg_ack`` is held low (the ``clk_reg`` side sees the lane reset through a
  synchroniser).
- While the ``clk_reg`` domain is in reset, ``reg_ack`` is low and no request is launched. The
  lane domain runs on.
