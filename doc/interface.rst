TCDEM interface
===============

This note specifies what is seen at the pins and registers of the block
(``tcdemod``) and at the ports of its demodulator partition (``demod``). It
is written so that the block can be verified from it alone. Where two
requests can meet on one address or resource, the outcome is given, or the
order is stated to be free.

Clocks and resets
-----------------

``clk`` runs at 140 MHz (7.142 ns) and clocks the four partitions and most of
the top. ``reg_clk`` runs at 70 MHz (14.284 ns) and clocks only the AXI4-Lite
side of the register file. ``reg_clk`` is divided from the core clock outside
the block, and its rising edges coincide with every other rising edge of
``clk`` at the pins. In scan shift both run at 20 MHz from the tester.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low.

``rst_n`` is sampled on ``clk`` through a two-stage synchronizer. With
``rst_n`` falling between rising edges 0 and 1 of ``clk``,
``CORE_STATUS.CORE_RESET`` reads 1 from edge 2, the register port takes no
core-domain request from then on, and the partitions and the top's core
logic are in reset from edge 4. With ``rst_n`` rising between edges n and
n + 1, they leave reset at edge n + 6, all in the same cycle. The edge
numbers assume that ``rst_n`` meets the first stage's setup time at edge 1
(or n + 1). Otherwise every event comes one edge later. ``rst_n`` must be
low for at least three ``clk`` cycles.

The output registers of the frame stream and the status pins are cleared
on edge 5, the first edge after the core enters reset, so every pin changes
within its output budget. A frame being sent at that moment is cut:
``frm_valid`` falls without ``frm_last``, and the receiver must drop the
partial frame. The chip drives ``rst_n`` and can tell this case from a new
frame. ``CORE_STATUS.CORE_RESET`` reads 0 again from edge n + 8 when no
request is pending, and it reads the state of the core alone, so a
register-port reset does not change it.

``reg_rst_n`` drops the AXI4-Lite handshakes at once, through gates at the
pins. Inside, the port's registers are cleared and released on ``reg_clk``
edges, through a two-stage reset synchronizer followed by a two-stage
sampler, so any pulse that reaches the first synchronizer clears the whole
port. The gates stay closed until the clear has acted. With ``reg_rst_n``
rising between ``reg_clk`` edges j and j + 1, the port is last cleared at
edge j + 4 and takes requests from edge j + 5, whether or not the pulse held
a ``reg_clk`` edge. The edge numbers assume that ``reg_rst_n`` meets the
first stage's recovery time at edge j + 1. Otherwise every event comes one
edge later.

While ``test_mode`` is high every synchronized reset is held inactive, and
``scan_en`` opens every clock gate.

Block ports
-----------

All inputs and outputs other than clocks and resets are timed to the rising
edge of the clock named in the table. Outputs are driven from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, sampled on ``clk``
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 70 MHz, ``clk`` divided by 2
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous assertion, synchronous
       release
   * - ``smpN_i``, ``smpN_q`` (N = 0 to 3)
     - in
     - 12
     - ``clk``
     - complex sample of receiver input N, two's complement
   * - ``smpN_valid``
     - in
     - 1
     - ``clk``
     - sample strobe, one cycle in four
   * - ``frm_data``
     - out
     - 8
     - ``clk``
     - decoded frame byte
   * - ``frm_valid``
     - out
     - 1
     - ``clk``
     - ``frm_data`` holds a byte
   * - ``frm_last``
     - out
     - 1
     - ``clk``
     - last byte of a frame, valid with ``frm_valid``
   * - ``frm_ready``
     - in
     - 1
     - ``clk``
     - the command decoder takes the byte
   * - ``sts_carrier_lock``
     - out
     - 4
     - ``clk``
     - carrier lock of each channel
   * - ``sts_symbol_lock``
     - out
     - 4
     - ``clk``
     - symbol lock of each channel
   * - ``sts_channel``
     - out
     - 2
     - ``clk``
     - selected channel
   * - ``sts_channel_valid``
     - out
     - 1
     - ``clk``
     - a channel is selected
   * - ``sts_decoding``
     - out
     - 1
     - ``clk``
     - the decoder is inside a CLTU
   * - ``sts_frame_pending``
     - out
     - 1
     - ``clk``
     - at least one frame buffer holds a frame not yet sent
   * - ``s_axi_*``
     - both
     -
     - ``reg_clk``
     - AXI4-Lite slave, listed below
   * - ``test_mode``
     - in
     - 1
     -
     - scan test: resets held inactive
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens the clock gates
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``reg_clk``
     - scan chain outputs

The AXI4-Lite port has a 15-bit byte address and 32-bit data:
``s_axi_awaddr[14:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[14:0]``, ``s_axi_arprot[2:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``.

Scan chains 4N to 4N+3 run through partition N. Chains 16 to 18 run through
the top's ``clk`` registers and chain 19 through its ``reg_clk`` registers.
Until the chains are stitched, ``scan_out`` is driven low.

Samples
-------

Each input delivers one complex sample in a cycle in which ``smpN_valid`` is
high, every fourth cycle (35 MS/s). Samples are taken without stall. Closer
samples are not supported, because the matched filter's strobe clamp counts
on four cycles a sample. A sample is complex baseband: the carrier, or in
subcarrier mode the subcarrier, is offset from zero by the receiver's
residual frequency. Samples that arrive while the channel is disabled or the
core domain is in reset are ignored.

The loops are designed for a signal of magnitude 1,024 LSB and an Es/N0 of
10 dB or more, in noise of 32 symbol rates equivalent bandwidth, centred on
zero frequency. N0 counts the noise of both rails, so a signal of magnitude
A at Rs symbol/s, in noise of variance σ² on each rail and equivalent
bandwidth B, has Es/N0 = A² B / (2 σ² Rs). At 10 dB in 32 symbol rates
σ is 1,295 LSB, and about a third of the samples clip.

Frame stream
------------

Each CLTU that ends on its tail sequence gives one frame: the information
bytes of its codeblocks in order, seven a codeblock, up to 1,024 bytes. The
frame is sent on ``frm_data`` with ``frm_valid`` high, one byte in each cycle
in which ``frm_valid`` and ``frm_ready`` are both high, and ``frm_last`` with
its final byte. While ``frm_valid`` is high and ``frm_ready`` is low,
``frm_data`` and ``frm_last`` hold. ``frm_valid`` stays high until its byte
is taken, unless a core reset cuts the frame. Frames leave in the order in
which their CLTUs ended. ``frm_valid`` is low while the core domain is in
reset.

AXI4-Lite register port
-----------------------

The port serves one request at a time, in the order given here.

- A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high: ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle.
  Address and data presented on their own wait for each other.
- When a read and a write are both presented to an idle port, the write is
  accepted first.
- No new request is accepted until the response of the last one has been
  taken (``s_axi_bvalid`` with ``s_axi_bready``, or ``s_axi_rvalid`` with
  ``s_axi_rready``).
- ``s_axi_wstrb``, the protection bits and address bits [1:0] are ignored.
  Every write writes the whole register.
- A response comes at most 2,000 ``reg_clk`` cycles after its request was
  accepted; most come within 20. The longest wait is a tap write held by
  the matched filter, after a register-port reset that left an earlier tap
  write running.
- Responses are OKAY (``2'b00``), SLVERR (``2'b10``) for a request stranded
  by a core reset, and DECERR (``2'b11``) for an address outside every
  region. A read that does not return OKAY gives data 0. A write answered
  with DECERR changes nothing. A write answered with SLVERR may or may not
  have taken effect, since the core reset can race its acknowledge.
- A read of an unused offset inside a region gives 0 with OKAY, and a write
  to it is ignored with OKAY. Writes to read-only registers are ignored with
  OKAY.
- Bits outside the listed fields, and ``TAP[i]`` bits [31:16], read 0 and
  are ignored when written.

.. list-table:: Regions
   :header-rows: 1

   * - byte address
     - region
     - domain
   * - 0x0000 to 0x00FF
     - register-port registers
     - ``reg_clk``
   * - 0x0100 to 0x0FFF
     - top core registers
     - ``clk``
   * - 0x1000 + 0x1000 N, 4 KiB each (N = 0 to 3)
     - channel N, in partition N
     - ``clk``
   * - 0x5000 to 0x7FFF
     - none (DECERR)
     -

Requests against resets
~~~~~~~~~~~~~~~~~~~~~~~

- While ``reg_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A
  request that was accepted before it asserted gets no response. Whether
  such a write, or a write whose ready it dropped, took effect in the core
  domain is free, but it never changes any other register. A request
  presented while ``reg_rst_n`` is low, or before the fifth rising edge of
  ``reg_clk`` after it rises, is accepted at the sixth (edge j + 6). A later
  request is accepted as on an idle port, at the second ``reg_clk`` edge
  after it is presented.
- After a register-port reset, a core-domain request is passed to the core
  only once the core has finished any request from before the reset. That
  request's acknowledge is dropped, so every response after the reset
  belongs to its own request. A request can therefore wait up to the
  longest core-domain access (a held tap access) after a register-port
  reset.
- A request to a core-domain address (0x0100 and up, including DECERR
  addresses) that the port saw at edge 1 or 2, the last ``reg_clk`` edge
  before ``CORE_STATUS.CORE_RESET`` reads 1, is still accepted at the next
  ``reg_clk`` edge, edge 3 or 4. It is answered with SLVERR, or with DECERR
  outside every region. Later core-domain requests wait. Requests to the
  register-port registers are served. No core-domain request is accepted
  while the core is in reset.
- A core-domain request accepted before ``CORE_RESET`` rose is completed
  with SLVERR, read data 0. If its response from the core is valid at the
  same ``reg_clk`` edge at which ``CORE_RESET`` is first seen, the response
  wins and is given with OKAY. Each accepted request gets exactly one
  response.
- ``CORE_STATUS.CORE_RESET`` stays 1 until the core has left reset and has
  seen no request pending, a few cycles after edge n + 6. A core-domain
  write that waits out a core reset does not hold back a read of a
  register-port register.

Register-port registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54434431
     - block identifier
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - free for software, reset by ``reg_rst_n`` only
   * - 0x008
     - ``CORE_STATUS``
     - RO
     - 1
     - [0] ``CORE_RESET``: the core domain is in reset

Top core registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x100
     - ``SELECT_CONFIG``
     - RW
     - 0x00000100
     - [15:0] ``HYSTERESIS`` in ``SNR`` units; [16] ``MANUAL``;
       [18:17] ``MANUAL_CHANNEL``
   * - 0x104
     - ``SELECT_STATUS``
     - RO
     - 0
     - [1:0] ``CHANNEL``; [2] ``VALID``; [7:4] ``ALIGNED``, one bit a
       channel; [11:8] ``INVERTED``, one bit a channel
   * - 0x108
     - ``DECODER_STATUS``
     - RO
     - 0
     - [0] ``DECODING``; [2:1] ``BUFFER_FULL``, one bit a frame buffer, set
       while its buffer holds a complete frame whose last byte has not been
       taken
   * - 0x10C
     - ``CLTU_COUNT``
     - RO
     - 0
     - CLTUs ended on their tail sequence
   * - 0x110
     - ``ABANDONED_COUNT``
     - RO
     - 0
     - CLTUs ended on an uncorrectable codeblock, on a selected channel
       that lost lock or fell silent with no channel to take over, or on a
       manual switch to a channel that can't continue them
   * - 0x114
     - ``OVERSIZE_COUNT``
     - RO
     - 0
     - CLTUs abandoned at their 148th codeblock
   * - 0x118
     - ``DROPPED_COUNT``
     - RO
     - 0
     - start sequences found while both frame buffers were full
   * - 0x11C
     - ``CORRECTED_COUNT``
     - RO
     - 0
     - codeblocks in which one error was corrected
   * - 0x120
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames sent on the frame stream, counted at ``frm_last``
   * - 0x124
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - a write clears the counters at 0x10C to 0x120; reads 0

``CHANNEL`` keeps the last selected channel while ``VALID`` is 0, and is 0
after a core reset. ``sts_channel`` does likewise.

Counters are 32 bits wide and wrap. An event in the same cycle as a write
to ``COUNTER_CLEAR`` is counted after the clear.

Channel registers
~~~~~~~~~~~~~~~~~

Each channel's region holds the registers of its partition. Offsets are
from the region's base (0x1000 + 0x1000 N). The scaling of each field is
given in the specification's loop design section.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``; [1] ``AID_ENABLE``: acquisition aid on
   * - 0x004
     - ``CARRIER_FREQ``
     - RW
     - 0
     - nominal carrier NCO word, signed, f x 2^32 / 140 MHz
   * - 0x008
     - ``CIC_CONFIG``
     - RW
     - 0x00080004
     - [12:0] ``RATIO`` (4 to 4,096); [21:16] ``SHIFT``
   * - 0x00C
     - ``SYMBOL_STEP``
     - RW
     - 0
     - nominal timing NCO step per CIC output sample, unsigned
   * - 0x010
     - ``MF_CONFIG``
     - RW
     - 0x00000020
     - [8:0] ``TAP_COUNT`` (1 to 128 x ``MAC_LANES`` at every symbol rate,
       1 to 128 as built); [20:16] ``OUT_SHIFT``;
       [28:24] ``SYMBOL_SHIFT``
   * - 0x014
     - ``CARRIER_LOOP``
     - RW
     - 0
     - [4:0] ``KP_SHIFT``; [12:8] ``KI_SHIFT``
   * - 0x018
     - ``TIMING_LOOP``
     - RW
     - 0
     - [4:0] ``KP_SHIFT``; [12:8] ``KI_SHIFT``
   * - 0x01C
     - ``AID_CONFIG``
     - RW
     - 0
     - [4:0] ``GAIN_SHIFT``; [31:16] ``HANDOVER``, limit on the mean
       fine-stage error of two windows
   * - 0x020
     - ``LOCK_CONFIG``
     - RW
     - 0
     - [15:0] ``CARRIER_THRESHOLD``; [31:16] ``SYMBOL_THRESHOLD``
   * - 0x024
     - ``SQUELCH_CONFIG``
     - RW
     - 0
     - [15:0] ``THRESHOLD``
   * - 0x030
     - ``STATUS``
     - RO
     - 0
     - [0] carrier lock; [1] symbol lock; [2] squelch; [3] acquisition aid
       active, set again whenever the aid starts again without a restart;
       [4] ``OVERRUN``, sticky: a matched-filter strobe was lost
   * - 0x034
     - ``FREQ_WORD``
     - RO
     - 0
     - carrier NCO word now in use
   * - 0x038
     - ``SNR``
     - RO
     - 0
     - [15:0] symbol SNR estimate, linear Es/N0 (N0 as under Samples),
       unsigned 8.8, from
       symbols in carrier and symbol lock only; 0 from the cycle after
       either lock bit of ``STATUS`` falls, and 0 until the first estimate,
       512 in-phase outputs after both are set
   * - 0x03C
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - soft symbols delivered since ``ENABLE`` rose, wraps at 2^32
   * - 0x400 + 4 i
     - ``TAP[i]`` (i = 0 to 255)
     - RW
     - not reset
     - [15:0] tap i, signed; tap 0 multiplies the oldest sample

Setting ``CTRL.ENABLE`` from 0 to 1 restarts the channel: the loops'
integrators clear, the carrier NCO takes ``CARRIER_FREQ``, the counters and
status of the channel clear, and history samples from before the restart
count as zero in the matched filter. While ``ENABLE`` is 0 the channel
delivers no symbols, ``STATUS``, ``FREQ_WORD`` and ``SNR`` read 0, and
``SYMBOL_COUNT`` holds its value until the next restart.

Write ``CIC_CONFIG`` only while ``ENABLE`` is 0. The other channel registers
may be written at any time. A ``CARRIER_FREQ`` write while the channel runs
is used from the next update of the frequency word.

``RATIO`` is used clamped to 4 to 4,096 and ``TAP_COUNT`` to 1 to 256. The
registers read back what was written.

Requests against the tap table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap table is a single-port SRAM that the matched filter reads during
each sweep. A tap write or read from the register port is held until the
filter leaves the SRAM idle, then done and acknowledged. With one MAC lane,
as built, a sweep reads the tap SRAM in every second cycle only, so a held
access is served within two cycles of reaching the partition, whatever the
strobe spacing. The write response
comes only after the tap has been written. An output whose sweep overlaps a
reload may use old or new values for any tap; every output whose sweep
starts after the write response of the last tap uses the new table only.
The tap table keeps its contents through a core reset.

Frame buffers against the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A codeblock that equals the tail sequence (C5C5C5C5C5C5C579 hex), or
  differs from it in at most one of its first 63 bits, ends the CLTU
  normally. This is checked before correction. The CLTU is counted in
  ``CLTU_COUNT`` and its frame is sent. A tail straight after the start
  sequence is counted and gives no frame.
- A CLTU of up to 147 codeblocks is normal. Its first 1,024 decoded bytes
  are kept and the rest are dropped without a flag.
- At its 148th codeblock, unless that codeblock is the tail, a CLTU is
  oversize whatever the codeblock holds: the decoder abandons it,
  counts it in ``OVERSIZE_COUNT``, frees its buffer without sending a frame
  and waits for the next start sequence.
- A codeblock with more than one error that is not the tail sequence
  abandons the CLTU: counted in ``ABANDONED_COUNT``, buffer freed, no frame.
  A CLTU whose selected channel loses lock, or stops delivering symbols,
  with no channel to take over is abandoned in the same way (Channel
  selection).
- A start sequence found while both frame buffers hold frames not yet sent
  is counted in ``DROPPED_COUNT`` and ignored; the decoder waits for the
  next one.
- A frame buffer is free again once its last byte has been taken on the
  frame stream.

Channel selection
~~~~~~~~~~~~~~~~~

A channel can be selected while it has carrier and symbol lock and is not
squelched. The selector picks the eligible channel with the highest ``SNR``
and moves from the selected channel only to one whose ``SNR`` exceeds it by
more than ``SELECT_CONFIG.HYSTERESIS``, or when the selected channel is no
longer eligible. While the decoder searches, it may switch at any symbol.
A start sequence found on a channel that is not selected stays ready for
64 symbols, so a switch to that channel in that time still starts the CLTU.
A start taken on one channel clears the others' ready starts, so each CLTU
is decoded once.

Inside a CLTU the selector switches only to a channel that found this CLTU's
start sequence at most 64 symbols from the selected channel, and whose
stream is still at most 64 symbols from the decoder's read position. It
switches at codeblock boundaries, and at once (within four ``clk`` cycles)
when the selected channel has lost carrier or symbol lock. The reader
follows each channel from its own start sequence, so a switch inside a
codeblock continues it without a gap. Inside a CLTU, and while the selected
channel is locked, the selector takes no start sequence other than another
channel's that ends within 64 symbols of the selected channel's, and it
keeps none for after the CLTU. A channel that loses carrier or symbol lock
loses its alignment and polarity and can't be selected inside the current
CLTU. When the selected channel loses lock inside a CLTU and no channel can
take over, the CLTU is abandoned at once. A channel that has not yet found
the start sequence can't take over, so a loss in the first symbols of a CLTU
abandons it, and a channel that lags may then start the same CLTU again from
its own start sequence. A CLTU whose selected channel delivers no symbol for
2^20 ``clk`` cycles (7.5 ms) is also abandoned. Each of these is counted in
``ABANDONED_COUNT``.

The lock detectors take some symbols to see a fade, and other switches wait
for a codeblock boundary, so a codeblock received while the selected
channel's symbols are already wrong is decoded as received: it abandons the
CLTU, or, if the code finds at most one error in it (an all-zero codeblock
from a silent channel does), its bytes enter the frame, for the frame
layer's check to catch. A CLTU whose start sequence ends on two channels
must be decoded whichever of them is selected while the search switches
between them. A channel's ``SNR`` reads 0 while it is out of lock and until
its first estimate after it regains lock, so the selector ranks it by that
0. With ``MANUAL`` set, ``MANUAL_CHANNEL`` is selected whatever its state,
and lock is not followed: inside a CLTU the selection holds through a loss
of lock, the 2^20-cycle silence abandons the CLTU when the channel stops
delivering symbols (as with its ``ENABLE`` cleared), and a new
``MANUAL_CHANNEL`` that can't continue the CLTU abandons it at once.

Partition ports
---------------

Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset from a register of the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` low until stitched
   * - ``smp_i``, ``smp_q``
     - in
     - 12
     - complex sample
   * - ``smp_valid``
     - in
     - 1
     - sample strobe
   * - ``cfg_addr``
     - in
     - 10
     - word address inside the channel region (byte address [11:2])
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_wr``, ``cfg_rd``
     - in
     - 1
     - one-cycle request strobes, never both
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge of the request
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``sym_data``
     - out
     - 8
     - soft symbol, signed; positive for a one
   * - ``sym_valid``
     - out
     - 1
     - one-cycle soft-symbol strobe, once a symbol
   * - ``stat_carrier_lock``, ``stat_symbol_lock``, ``stat_squelch``
     - out
     - 1
     - lock and squelch state
   * - ``stat_snr``
     - out
     - 16
     - SNR estimate, as the ``SNR`` register
   * - ``stat_snr_valid``
     - out
     - 1
     - one-cycle strobe when ``stat_snr`` is renewed, also when a restart
       or a loss of lock clears an estimate other than 0 (one cycle after
       the lock pins fall, with ``stat_snr`` at 0)

The configuration bus carries one request at a time for each partition.
``cfg_addr`` and ``cfg_wdata`` are valid with the strobe and hold until
``cfg_ack``. A core reset ends any request without an acknowledge.
