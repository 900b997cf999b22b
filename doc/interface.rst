Caliente-RSE interface
======================

``rse_top`` receives the four USB4 lanes of two ports on its west edge and
sends steered fragments to the host DMA engine on its east edge. Software sets
it up over an AXI4-Lite slave on the north edge, which runs on the forwarded
clock ``cfg_clk_out``. The lane framing, the fragment header and the parse and
hash rules are given in *Caliente-RSE specification*, Framing and Units. This
document gives what you see at the ports.


Ports
-----

Lanes
~~~~~

The lanes sit on the west edge in lane order, lane 0 at the top, so port 0
(lanes 0 and 1) lies above port 1 (lanes 2 and 3). N runs from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``laneN_clk``
     - in
     - 1
     - 
     - recovered by PHY lane N, 151.5 MHz, may carry spread spectrum
   * - ``laneN_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low
   * - ``laneN_data``
     - in
     - 132
     - laneN_clk
     - symbol, sync header in bits 131:128 and payload in bits 127:0
   * - ``laneN_valid``
     - in
     - 1
     - laneN_clk
     - high when ``laneN_data`` holds a symbol

Lane inputs are sampled on the rising edge of their own lane clock and are
timed against that clock at the pin, at most 2.6 ns and at least 0 ns after
it.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0625 GHz from the router PLL, north edge
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     - 
     - core_clk divided by two (531.25 MHz), the clock of the AXI4-Lite port

AXI4-Stream
~~~~~~~~~~~

The stream master sits on the east edge and runs on core_clk. Outputs are
valid at most 470 ps after core_clk at the pin, and ``m_axis_tready`` must be
valid at most 425 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``m_axis_tdata``
     - out
     - 128
     - payload beat
   * - ``m_axis_tkeep``
     - out
     - 16
     - byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a fragment
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tdest``
     - out
     - 6
     - receive ring
   * - ``m_axis_tid``
     - out
     - 8
     - flow number
   * - ``m_axis_tuser``
     - out
     - 16
     - length and frame flags
   * - ``m_axis_tready``
     - in
     - 1
     - the DMA engine takes the beat

AXI4-Lite
~~~~~~~~~

The slave sits on the north edge and runs on ``cfg_clk_out``. Inputs must be
valid at most 1.03 ns after ``cfg_clk_out`` at its pin, and outputs are valid
at most 1.03 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axil_awaddr``
     - in
     - 12
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - write address taken
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - write strobes, bit i for byte i
   * - ``s_axil_wvalid``
     - in
     - 1
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - write data taken
   * - ``s_axil_bresp``
     - out
     - 2
     - write response
   * - ``s_axil_bvalid``
     - out
     - 1
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - write response taken
   * - ``s_axil_araddr``
     - in
     - 12
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - read response
   * - ``s_axil_rvalid``
     - out
     - 1
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - read data taken

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - shift enable, opens the clock gates, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - feeds cfg_clk from core_clk, 0 in func
   * - ``scan_in``
     - in
     - 29
     - chain inputs
   * - ``scan_out``
     - out
     - 29
     - chain outputs, tied low in the RTL and stitched after placement

Scan ports are timed at 40% of their chain's clock period in both modes. In
shift all five clock pins run at 100 MHz.

Parameter
~~~~~~~~~

``EB_DEPTH`` (6 to 12) sets the entries of each elastic buffer. Its default is
``rse_pkg::EB_DEPTH``, which is 6 unless the define ``RSE_EB_DEPTH`` is given.
The lane-skew tolerance of each depth is tabulated in *Caliente-RSE
specification*, Elastic buffer depth and lane skew.


Lane input
----------

There is no handshake on a lane, so the block writes each symbol that
``laneN_valid`` marks, apart from SKIP and IDLE. Symbols that arrive while
either side of the lane's buffer is in reset, or during the flow clear after a
core reset, are discarded. SYNC_ERROR_Ln counts a discarded symbol too,
except one sampled while ``laneN_rst_n`` or ``core_rst_n`` is low or on the
first four laneN_clk edges after that reset ends. One sampled on the fifth
edge, or on the last edge before ``laneN_rst_n`` falls, may be counted or
not. A port passes fragments only once it is aligned on a MARKER pair, and
you can see the alignment in ``STATUS``.


AXI4-Stream output
------------------

Each fragment is one packet of its payload beats. The header beat and any
filler beat are not sent. Payload byte 16j + i of the fragment is in
``m_axis_tdata`` bits 8i+7:8i of beat j, and ``m_axis_tlast`` is set on the
last beat. ``m_axis_tkeep`` is all ones on each beat but the last, where it
has the low (length mod 16) bits set, or all ones when the length is a
multiple of 16. Bytes whose keep bit is low are not specified.
``m_axis_tdest``, ``m_axis_tid`` and ``m_axis_tuser`` are the same on all
beats of a packet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tuser bits
     - Content
   * - 7:0
     - payload length in bytes (48 to 240)
   * - 8
     - first fragment of the frame (index 0)
   * - 9
     - last fragment of the frame
   * - 10
     - error record
   * - 14:11
     - fragment index
   * - 15
     - 0

A packet's beats come in order, and no beat of another packet comes between
them. Within a flow the packets come in the order of (sequence, index), so a
frame runs from a packet with tuser bit 8 set to one with bit 9 set. Packets
of different flows may interleave, also on one ring, and the DMA engine
collects frames by ``m_axis_tid``.

When the current frame of a flow is abandoned by ageing after part of it has
gone out, the block sends an error record on the frame's ring to close it. The
error record is one beat with ``m_axis_tkeep`` 0, ``m_axis_tdata`` 0,
``m_axis_tlast`` 1, the flow in ``m_axis_tid``, tuser bit 10 set and the
other tuser bits 0.

The output keeps the AXI4-Stream rules, so once ``m_axis_tvalid`` is high it
and the other outputs hold until ``m_axis_tready`` takes the beat.
``m_axis_tready`` may be low for any time. Reassembly then fills up, and a
fragment that finds no free slot is dropped and counted (DROP_NO_SLOT).
Back-pressure never reaches the lanes. With ``m_axis_tready`` high the output
sustains one beat per core cycle.


AXI4-Lite registers
-------------------

Accesses
~~~~~~~~

Data are 32 bits and addresses are 12-bit byte addresses. Address bits 1:0
are ignored. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). The order in
which ``s_axil_awready`` and ``s_axil_wready`` rise is free, and a master that
keeps the AXI4-Lite rules needs nothing more. A write takes effect no later
than its response. Outside resets, ``s_axil_bvalid`` or ``s_axil_rvalid``
rises no later than the second cfg_clk edge after the last handshake of the
access, the fourth for a counter read, the fifth for TABLE, and the eighth
for a TABLE access that waits for one on the other channel.

- Write strobes are honoured on CTRL, AGE_LIMIT and KEY, where a byte is
  written only when its strobe is set. A TABLE write needs ``wstrb`` of
  ``4'hF``, and any other strobes get SLVERR and write nothing. COUNTER_CLEAR
  ignores the strobes.
- A write to STATUS or a counter is ignored with SLVERR. A read of
  COUNTER_CLEAR returns 0 with OKAY.
- An unmapped address reads 0 with SLVERR, and a write to one is ignored with
  SLVERR.
- Reserved bits read 0 and ignore writes.
- COUNTER_CLEAR, the counters and TABLE are core-side registers. While the
  core is in reset or the flow clear runs, ``s_axil_awready`` and
  ``s_axil_arready`` stay low for them. STATUS is always served.
- No handshake is accepted while the cfg domain is in reset, and
  ``s_axil_bvalid`` and ``s_axil_rvalid`` are low then.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 12 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0
     - control
   * - 0x004
     - STATUS
     - RO
     - 0
     - readiness and alignment
   * - 0x008
     - AGE_LIMIT
     - RW
     - 0x10
     - age limit
   * - 0x00C
     - COUNTER_CLEAR
     - WO
     - 
     - clears the counters
   * - 0x040 + 4k, k = 0 to 9
     - KEY0 to KEY9
     - RW
     - 0
     - Toeplitz key, KEY0 bit 31 is K[0]
   * - 0x100 + 4n, n = 0 to 23
     - COUNTER0 to COUNTER23
     - RO
     - 0
     - event counters
   * - 0x400 + 4w, w = 0 to 255
     - TABLE0 to TABLE255
     - RW
     - none
     - indirection entries 4w to 4w + 3

Any other address is unmapped. CTRL, AGE_LIMIT and KEY are reset by the cfg
reset, the counters by the core reset. TABLE is a RAM and is never reset, so
you must write all 256 words after power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Field
   * - CTRL
     - 0
     - ENABLE. While 0, reassembly admits no new fragment, and new fragments
       are discarded without a count. Fragments already admitted go on.
   * - STATUS
     - 0
     - READY, set once the flow clear after a core reset has ended
   * - STATUS
     - 1, 2
     - PORT0_ALIGNED and PORT1_ALIGNED. Bit 1 + p is 1 while bonding reads
       the two lanes of port p in lock step, also while it discards up to
       the next marker after a header fault. An abort entry, an unpaired
       marker, an overflow or a reset of either lane or of the core clears
       it until the port aligns on a later MARKER pair.
   * - AGE_LIMIT
     - 15:0
     - age limit of 4 x (64 x AGE_LIMIT + 1) core cycles, 0 disables
       ageing. The reset value of 16 gives 4,100 core cycles (3.86 us).
   * - COUNTER_CLEAR
     - 0
     - write 1 to clear all counters, a write of 0 does nothing
   * - KEYk
     - 31:0
     - key bits K[32k] (bit 31) to K[32k + 31] (bit 0)
   * - TABLEw
     - 8i+7:8i
     - entry 4w + i, whose bits 5:0 are the ring. Bits 7:6 are stored and read
       back but not used.

CTRL.ENABLE is sampled at each fragment's header beat. A frame of a flow that
has not advanced for AGE_LIMIT units is abandoned, and *Reassembly* gives the
exact window.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. Their numbers are the ``EV_*``
constants of ``rse_pkg``, and counter n is at 0x100 + 4n.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - n
     - Address
     - Name
     - Counts
   * - 0
     - 0x100
     - FRAG_IN
     - fragments that reach reassembly while CTRL.ENABLE is 1
   * - 1
     - 0x104
     - FRAG_OUT
     - fragments released to the output (error records are not counted)
   * - 2
     - 0x108
     - FRAME_OUT
     - last fragments of a frame released
   * - 3
     - 0x10C
     - DROP_POISON
     - fragments dropped for a poisoned beat
   * - 4
     - 0x110
     - DROP_ABORT
     - fragments dropped for an abort beat
   * - 5
     - 0x114
     - DROP_NO_SLOT
     - fragments dropped at their header beat for want of a free slot
   * - 6
     - 0x118
     - DROP_AGED
     - held fragments dropped because their frame was abandoned by ageing
   * - 7
     - 0x11C
     - DROP_DUPLICATE
     - fragments dropped as duplicates
   * - 8
     - 0x120
     - FRAME_ERROR
     - error records sent
   * - 9
     - 0x124
     - PARSE_IPV4
     - first fragments parsed as IPv4
   * - 10
     - 0x128
     - PARSE_IPV6
     - first fragments parsed as IPv6
   * - 11
     - 0x12C
     - PARSE_OTHER
     - first fragments with another EtherType
   * - 12, 13
     - 0x130, 0x134
     - BAD_HEADER_P0, BAD_HEADER_P1
     - header faults on port 0 or 1
   * - 14, 15
     - 0x138, 0x13C
     - ABORT_P0, ABORT_P1
     - fragments ended with an abort beat on port 0 or 1
   * - 16 to 19
     - 0x140 to 0x14C
     - SYNC_ERROR_L0 to SYNC_ERROR_L3
     - symbols with a sync header error or an unknown ordered-set type on
       lane 0 to 3
   * - 20 to 23
     - 0x150 to 0x15C
     - OVERFLOW_L0 to OVERFLOW_L3
     - core cycles in which the core side of lane 0 to 3 sees EB_DEPTH
       entries occupied

Every fragment that FRAG_IN counts is counted once more, in FRAG_OUT or in one
of the five DROP counters. So once nothing is held, FRAG_IN equals FRAG_OUT
plus DROP_POISON, DROP_ABORT, DROP_NO_SLOT, DROP_AGED and DROP_DUPLICATE.
*Reassembly* says which drop counts a fragment that has more than one fault,
and what counts as a duplicate. The parse counters count every first fragment
at the parser, whatever CTRL.ENABLE is. FRAG_OUT counts at release, so it can
run ahead of the stream by the fragments still queued at the output.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A TABLE access and a ring lookup on the table RAM in one cycle
     - The lookup goes first, and the access waits a few core cycles. A
       lookup finds the entry either as it was before a TABLE write or as it
       is after it.
   * - A counter read and an increment of that counter in one cycle
     - The read returns the value before the increment.
   * - COUNTER_CLEAR and an increment in one cycle
     - The clear wins and the counter reads 0 afterwards.
   * - A KEY or TABLE write while traffic runs
     - A frame in flight can be hashed with a mix of old and new key bits, or
       looked up in the old or the new entry. For exact results write
       CTRL.ENABLE to 0, wait 10 core cycles (5 cfg_clk cycles) after its
       response, change the key or table, then set ENABLE again.
   * - A read and a write of one register accepted in the same cycle
     - The read returns the old value.
   * - A read and a write that are outstanding together, accepted in
       different cycles
     - Their order is free. A read accepted after the write's response
       returns the new value.
   * - CTRL.ENABLE cleared while fragments are held
     - Fragments admitted before go on and are released or dropped as usual.
       New fragments are discarded. A flow that loses no fragment this way
       goes on as before once ENABLE is set again.
   * - Two accesses to one flow record in flight, such as fragments of one
       flow on both ports
     - Each access sees the result of every access that started before it,
       by forwarding, so the outcome is that of the accesses in the order of
       their starts. Release order stays that of (sequence, index).
       *Reassembly* gives the pipeline and its hazard checks.
   * - A bank read and a write on the same bank in one cycle
     - The read goes first and the write waits in the write buffer. A read
       always returns the last data written to its beat.
   * - A lane write into an entry that the core has not read
     - This is an overflow. It is counted in OVERFLOW_Ln, a fragment in
       progress is aborted, and the port discards up to the next marker.
   * - Header bursts of both ports ready in one cycle
     - One burst goes first, whole, and which one is free. Payload beats of
       the two ports interleave.
   * - Fragments of several flows on one ring
     - They may interleave packet by packet, and ``m_axis_tid`` tells them
       apart.


Resets
------

Minimum lengths
~~~~~~~~~~~~~~~

Each reset pin must be held low for at least 50 ns, more than seven lane clock
cycles, while the clocks of the domains it clears are running. cfg_clk runs
through every reset, so the resets may overlap in any way and be released in
any order.

A reset synchronizer raises its output on the second edge after its pin
falls, registers are reset from the third edge, and registers behind a clock
gate from the fourth. The work each reset must finish before it ends is this.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Work
     - Reset
     - Latest after the pin falls
   * - Lane side in reset, fourth laneN_clk edge
     - lane, core
     - 26.4 ns
   * - Core side in reset, fourth core_clk edge
     - lane, core
     - 3.8 ns
   * - cfg domain in reset, fourth cfg_clk edge
     - cfg
     - 7.5 ns
   * - Lane pointers and event toggles reset on the third laneN_clk edge,
       and their zero values through the two core synchronizer flops
     - lane
     - 24.3 ns

The last row binds for a lane reset alone. The core side of the buffer is
released 3.8 ns after the pin rises at the earliest, and it must not run
before the zeroed write pointer has crossed, or it would read stale entries and
count a false event. That needs the pin low for 24.3 - 3.8 = 20.5 ns. The lane
side needs 26.4 ns. 50 ns covers both with at least 23 ns to spare, also for a
core reset, which must reach the lane side of all four buffers. A core reset is
followed by the flow clear of 256 core cycles, and ``STATUS.READY`` is set on
the 260th core_clk edge after ``core_rst_n`` rises (245 ns), or the 261st when
the rise falls in the removal window. You poll it before you use a core-side
register.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A reset output falls on the fourth edge after its pin rises, or on the fifth
when the rise falls in the first synchronizer flop's removal window. Registers
run again from the next edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``laneN_rst_n`` alone
     - Lane N's receiver and both sides of its buffer are reset, and the
       buffer empties. A fragment in progress on its port ends with an abort
       beat, counted in ABORT_Pp, and is not delivered. The port loses its
       alignment (PORTp_ALIGNED falls), and bonding discards the entries of
       both lanes of the port until it aligns again. The other port, the
       registers, the counters, reassembly and the stream go on. Lane N's
       symbols are written again from the sixth laneN_clk edge after the pin
       rises, and the port aligns on the first MARKER pair after that, as
       long as the skew of its two lanes has changed by less than 7 core
       cycles since the port last read a pair in lock step and the pair
       before it was sent at least a symbol time earlier (*Caliente-RSE
       specification*, Port bonding). A pair that arrives earlier may be
       missed, and the port then aligns on a later one.
   * - ``core_rst_n`` alone
     - The core domain and both sides of every elastic buffer are reset. All
       fragments in the block are lost without a count, the counters read 0,
       and the flow RAM is cleared once the reset ends. ``m_axis_tvalid`` is
       low from the fourth core_clk edge after the pin falls until READY, and
       a packet in progress is cut short without ``m_axis_tlast``.
       ``cfg_clk_out`` keeps running and the cfg domain is not reset. CTRL,
       AGE_LIMIT, KEY and STATUS are served throughout, while
       ``s_axil_awready`` and ``s_axil_arready`` stay low for the core-side
       registers until READY. TABLE keeps its contents. An access to a
       core-side register that was accepted before the pin fell is answered
       after READY, and its read data, and whether a TABLE write took effect,
       are not specified. The exception is an access whose response would
       rise no later than the third core_clk edge after the pin falls if
       there were no reset. Its response rises on that edge as usual, and
       the fabric takes it on the next cfg_clk edge. Lane symbols are discarded until READY, and each
       port then aligns on the next MARKER pair.
   * - ``cfg_rst_n`` alone
     - CTRL, AGE_LIMIT and KEY return to their reset values, so ENABLE is 0
       and new fragments are discarded, and the AXI4-Lite state is cleared.
       ``s_axil_bvalid``, ``s_axil_rvalid`` and the ready outputs are low
       from the fourth cfg_clk edge after the pin falls. Accesses accepted
       before are lost without a response, and a TABLE write or counter clear
       already passed to the core side may or may not take effect.
       ``cfg_clk_out`` keeps running, and the core domain, the counters and
       TABLE go on. No handshake completes before the fifth cfg_clk edge after
       the pin rises, and an access offered from the first cycle after the
       rise is served once the domain is out of reset.
   * - All together
     - Every domain is reset as above, whatever the order of the releases.
       The block then holds the reset values of all registers, TABLE keeps
       its contents, and READY rises after the flow clear.

Control outputs
~~~~~~~~~~~~~~~

Every control output has a defined value from a fixed edge after its reset
pin falls, through the release and after it. The edges are counted on the
clock of the output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - During a reset
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - Low from the fourth core_clk edge after ``core_rst_n`` falls until
       READY. A lane reset alone does not change them.
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - Low from the fourth cfg_clk edge after ``cfg_rst_n`` falls until the
       fifth cfg_clk edge after it rises. Through a core or lane reset alone
       they follow the rules of Accesses.
   * - ``cfg_clk_out``
     - Runs through every reset. It is high for the first half of every
       second core_clk cycle. When a core reset ends, its first rising edge
       is on the sixth core_clk edge after ``core_rst_n`` rises, or the
       seventh when the rise falls in the removal window, and the division
       keeps that phase from then on. When a core reset begins, it rises on
       the third core_clk edge after ``core_rst_n`` falls or on the one
       before, and next on the fifth. A cfg or lane reset does not touch
       it.

The divider has no reset of its own. Its phase is set when a core reset
begins and again when it ends, so after power-up it runs in either phase
until the first core reset. This needs no order of the resets
in silicon. A four-state simulation that starts with every register unknown
shows ``cfg_clk_out`` known from the falling core_clk edge after the third
rising edge after ``core_rst_n`` first falls, provided that ``core_rst_n`` was high for at
least five core_clk edges before, so that the core reset synchronizer holds
a known value. With every reset pin held low for its minimum length, every
control output is then known before the pins rise, and stays known through
the release.

The AXI4-Lite fabric and the DMA engine are expected to be reset with the
block. A fabric that is not must drop its own access in flight when
``cfg_rst_n`` falls, and a DMA engine must close any open packet when
``core_rst_n`` falls.
