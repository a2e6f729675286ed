Interface of tfe
================

The engine is seen from outside through three interfaces. Track seeds enter on a 64-bit
valid/ready stream (``trk_``) and fitted results leave on another (``res_``), both on
``clk_core``. The configuration space is reached through an AXI4-Lite slave (``axi_``) on
``clk_cfg``. The two clocks are asynchronous to each other, and each has its own reset.

Timing budgets, the floorplan and the formats of the internal values are given in the other
chapters of the specification.

Ports
-----

We capture every input in a flop next to its pin, and every output comes straight from a flop.
The three ready inputs of the source side (``res_ready``, ``axi_bready``, ``axi_rready``) are
the exception. Each of them selects the hold multiplexer in front of its output flops, because
a registered copy would arrive one cycle too late to stop a second transfer of the same beat.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - engine clock, 850 MHz (1.176 ns)
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 425 MHz (2.352 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - reset of the ``clk_core`` domain, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - none
     - reset of the ``clk_cfg`` domain, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chain 0 on ``clk_cfg``, chains 1 to 7 on ``clk_core``)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, low in the RTL until the chains are stitched
   * - ``trk_valid``
     - in
     - 1
     - core
     - track beat valid
   * - ``trk_ready``
     - out
     - 1
     - core
     - track beat ready
   * - ``trk_data``
     - in
     - 64
     - core
     - track beat
   * - ``res_valid``
     - out
     - 1
     - core
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - core
     - result beat ready
   * - ``res_data``
     - out
     - 64
     - core
     - result beat
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - cfg
     - write address channel (byte address)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - cfg
     - read address channel (byte address)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg
     - read data channel

The AXI4-Lite ``prot`` signals are not ports, because the slave would never look at them.

Track stream
------------

A beat is transferred at a rising edge of ``clk_core`` at which both ``trk_valid`` and
``trk_ready`` are high. ``trk_ready`` does not depend on ``trk_valid`` in the same cycle.
``trk_valid`` may fall before its beat is transferred.
Every beat carries its index within the packet in bits [63:60]. Bits [59:48] and the fields
marked unused below are ignored.

.. list-table:: Track packet (8 beats)
   :header-rows: 1
   :widths: 14 12 37 37

   * - beat
     - [63:60]
     - [47:24]
     - [23:0]
   * - 0
     - 0
     - unused
     - track ID in [15:0], [23:16] unused
   * - 1
     - 1
     - y
     - x
   * - 2
     - 2
     - ty
     - tx
   * - 3
     - 3
     - unused
     - q/p
   * - 4 + k, k = 0 to 3
     - 4 + k
     - hit of plane 2k + 1
     - hit of plane 2k

Values are 24-bit two's complement fixed point: x, y and the hits in mm with 10 fraction bits,
tx and ty with 20 fraction bits, q/p in 1/GeV with 20 fraction bits. A plane beyond
PLANE_COUNT still needs its beat, whose hits are not used.

The input parses beats in the order in which they are transferred. It expects index 0 after a
reset and after each complete packet, then 1, 2 and so on to 7.

- A beat with the expected index is kept. Index 7 completes the packet, which is counted in
  TRACKS_IN and waits in the packet buffer for the engine.
- A beat with index 0 that was not expected discards the partial packet and starts a new one.
- Any other beat discards the partial packet and is dropped itself. Beats are then dropped until
  the next index 0.

DROPPED_BEATS counts every transferred beat that does not end up in a complete packet: the
dropped beats and the beats of each discarded partial packet. After a core reset, the number of
beats transferred equals 8 x TRACKS_IN + DROPPED_BEATS + the beats of the partial packet in
progress, if any, + a beat waiting in the skid register.

The input holds one complete packet plus one beat in a skid register. ``trk_ready`` is low
while a complete packet waits for the engine, while CONTROL.run is 0 and during a core reset.
A beat that arrives in the cycle after ``trk_ready`` falls is kept in the skid register and
parsed after the waiting packet has been taken. No transferred beat is ever lost, except to a
core reset.

Result stream
-------------

A beat is transferred at a rising edge of ``clk_core`` at which both ``res_valid`` and
``res_ready`` are high. Once ``res_valid`` is high it stays high, with the same beat, until
the beat is transferred. Bits [59:48] of every beat are zero.

.. list-table:: Result packet (4 beats)
   :header-rows: 1
   :widths: 14 12 37 37

   * - beat
     - [63:60]
     - [47:24]
     - [23:0]
   * - 0
     - 0
     - chi-square
     - track ID in [15:0], flags in [20:16], zero in [23:21]
   * - 1
     - 1
     - y
     - x
   * - 2
     - 2
     - ty
     - tx
   * - 3
     - 3
     - zero
     - q/p

The formats of x, y, tx, ty and q/p are those of the track packet. The chi-square format is
given with the model.

.. list-table:: Result flags
   :header-rows: 1
   :widths: 10 90

   * - bit
     - set when, for this track
   * - 0
     - a lane result saturated
   * - 1
     - the divider saw a zero divisor or a negative radicand, or saturated
   * - 2
     - a field word read for the track had odd parity
   * - 3
     - a field position lay outside the grid
   * - 4
     - the chi-square is greater than CHI2_CUT, both taken as signed values

Flag 4 lets the trigger merge drop poor fits without decoding the chi-square. CHI2_CUT has the
chi-square's format (two's complement, 14 fraction bits), and a chi-square equal to the cut is
not flagged. The flag is decided from the packet's own chi-square as its beat 0 enters the
output register. CHI2_CUT can be written only while the engine is stopped and empty, so one
cut applies to every track of a batch. At the reset value (0x7F_FFFF, the largest chi-square) no
track is flagged.

Result packets leave in the order in which their track packets completed at the input, and
TRACKS_OUT counts a packet when its beat 3 is transferred. The output holds one result packet
plus the beat in the output register. When ``res_ready`` stays low, the engine finishes the
current batch up to its unload and then waits there. The input keeps accepting beats until its
packet buffer is full, and ``trk_ready`` then stays low as well.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. It accepts the next address only after the
response of the current transaction has been transferred. Addresses are byte addresses of
32-bit registers, and bits [1:0] of the address are ignored.

- A write needs its address and its data, in either order. ``axi_wready`` can be given before
  the address has arrived.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are single-cycle pulses. An idle slave
  transfers an address or data at the second or third ``clk_cfg`` edge after the first edge at
  which its valid is high, and it is idle again within 3 ``clk_cfg`` cycles after a response
  has been transferred. The master must hold valid until the transfer, as AXI requires.
- A write and a read that are both waiting are ordered as follows. A write is waiting from the
  first cycle in which its address or its data is valid. The write goes first, unless the
  previous transaction was a write that itself went ahead of the waiting read. A read therefore
  waits behind at most one write.
- The latency of an access is not fixed, because the request crosses into ``clk_core`` and back.
- Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). A read answered with SLVERR returns
  zero data.

Register map
------------

Reserved bits are ignored on write and read as zero. Values with a sign are returned without
sign extension (bits [31:24] read zero).

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 12 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CAPABILITY
     - RO
     - 0x0000_0280 + LANES
     - [3:0] number of MAC lanes, [7:4] contexts (8), [15:8] version (2)
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] run
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0001
     - [0] stopped and empty, [1] batch running (from the start of a batch until its last
       result packet has entered the output buffer), [2] field low half staged
   * - 0x000C
     - BATCH_IDLE
     - RW
     - 64
     - [15:0] idle cycles of the input before a partial batch starts; a cycle is idle when no
       beat is transferred and either ``trk_valid`` is low or CONTROL.run is 0
   * - 0x0010
     - PLANE_COUNT
     - RW*
     - 6
     - [3:0] number of planes, 1 to 8
   * - 0x0014
     - Z_REFERENCE
     - RW*
     - 0
     - [23:0] z of the seed (mm, 10 fraction bits)
   * - 0x0018, 0x001C, 0x0020
     - GRID_ORIGIN_X, _Y, _Z
     - RW*
     - 0
     - [23:0] origin of the field grid (mm, 10 fraction bits)
   * - 0x0024
     - GRID_SHIFT
     - RW*
     - 0x000C_0C0C
     - [4:0] sx, [12:8] sy, [20:16] sz, each 12 to 20
   * - 0x0028
     - TRACKS_IN
     - RO
     - 0
     - track packets completed at the input (wraps)
   * - 0x002C
     - TRACKS_OUT
     - RO
     - 0
     - result packets sent (wraps)
   * - 0x0030
     - DROPPED_BEATS
     - RO
     - 0
     - track beats dropped by the parser (wraps)
   * - 0x0034
     - CHI2_CUT
     - RW*
     - 0x007F_FFFF
     - [23:0] chi-square cut, in the chi-square's format
   * - 0x0100 + 0x20p
     - PLANE_Z[p]
     - RW*
     - 0
     - [23:0] z of plane p, p = 0 to 7
   * - 0x0104 + 0x20p
     - PLANE_STEP[p]
     - RW*
     - 0
     - [23:0] step size h
   * - 0x0108 + 0x20p
     - PLANE_HALF[p]
     - RW*
     - 0
     - [23:0] h/2
   * - 0x010C + 0x20p
     - PLANE_SIXTH[p]
     - RW*
     - 0
     - [23:0] h/6
   * - 0x0110 + 0x20p
     - PLANE_VARIANCE[p]
     - RW*
     - 0
     - [23:0] measurement variance
   * - 0x0114 + 0x20p
     - PLANE_CONTROL[p]
     - RW*
     - 0x0000_0001
     - [2:0] steps to the plane, 1 to 4, and [4] axis (0 measures x, 1 measures y)
   * - 0x8000 + 8w
     - FIELD_LOW[w]
     - WO*
     -
     - bits [31:0] of field word w, w = 0 to 2047, staged
   * - 0x8004 + 8w
     - FIELD_HIGH[w]
     - WO*
     -
     - bits [63:32] of field word w, writes the whole word

Every other address is unmapped. RW* and WO* registers are read by the datapath, so they can
be written only while the engine is stopped and empty. That state is shown in STATUS[0]. It
holds when CONTROL.run is 0, no track is loaded in a context, no batch is running and no result
beat is waiting at the output. Clearing CONTROL.run stops the input. Tracks already loaded are
still fitted and sent, and the engine then becomes stopped and empty. A complete packet that
waits in the input buffer does not prevent it.

An access is answered with SLVERR, and has no effect, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - refused when
   * - any write
     - ``axi_wstrb`` is not ``4'hF``
   * - any access
     - the address is unmapped
   * - write
     - the register is RO (CAPABILITY, STATUS and the counters)
   * - read
     - the address is in the field window (0x8000 to 0xBFFF)
   * - write of an RW* or WO* register
     - the engine is not stopped and empty
   * - write of PLANE_COUNT
     - [3:0] is outside 1 to 8
   * - write of GRID_SHIFT
     - one of sx, sy, sz is outside 12 to 20
   * - write of PLANE_CONTROL
     - [2:0] is outside 1 to 4
   * - write of FIELD_HIGH[w]
     - no low half is staged, or the staged one belongs to another word

Field window
------------

The field map holds 2,048 words of 64 bits, one per grid point. Grid point (ix, iy, iz), with
ix and iy in 0 to 15 and iz in 0 to 7, has the word index w = ix + 16 iy + 256 iz.

.. list-table:: Field word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - [20:0]
     - Bx, two's complement, T with 18 fraction bits
   * - [41:21]
     - By, same format
   * - [62:42]
     - Bz, same format
   * - [63]
     - parity, chosen so that the 64-bit word has even parity

A word is written in two accesses. A write to FIELD_LOW[w] stages bits [31:0] together with w,
and STATUS[2] rises. A later write to FIELD_HIGH[w] with the same w writes the whole word and
clears the staging. A second low write replaces the staged half. The word is stored as written,
so a word with odd parity is accepted and will raise flag 2 of every track that reads it. The
field map is not readable and keeps its contents through both resets. Its contents after
power-up are undefined.

The staging is cleared by a reset of either domain. A high half after any reset therefore needs
a new low half first, and a word can never be written with a low half from before a reset.

Resets
------

Each raw reset passes a two-flop synchronizer in its own domain. It must be held low for at
least 4 ``clk_cfg`` cycles (9.4 ns), which is also long enough for ``clk_core``. Both resets are
applied together at power-up, and either can also be applied alone at any time.

The ready and valid outputs of a domain fall at the third rising edge of its clock after its
reset input falls, or the fourth if the synchronizer resolves late. A transfer at that edge is
discarded with the rest of the traffic in flight, as is a transfer made in the cycles before
it. The outputs stay low until at least the third rising edge after the reset input rises:
``trk_ready``, ``res_valid``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
and ``axi_rvalid``.

A core reset clears:

- every configuration register to its reset value, and the counters, including CONTROL.run, so
  ``trk_ready`` stays low after the reset until run is written 1 again
- the track input, with any partial or waiting packet, and the parser, which then drops beats
  until a beat with index 0
- every loaded context, the batch in progress and the result output, so a result packet can be
  cut after any beat
- the field-map staging.

A cfg reset clears the AXI slave and the ``clk_cfg`` half of the crossing, and the field-map
staging. Every configuration register keeps its value, and the engine keeps running.

The crossing carries each domain's reset into the other domain and holds it there until the
other side has acknowledged it. While either reset is pending, the slave accepts no new address
(``axi_awready`` and ``axi_arready`` stay low). For a core reset, this block begins by the fifth
``clk_cfg`` edge (the fourth where the two clock sources keep an exact 2:1 ratio) after the core
reset appears at its synchronizer's output, which is at most seven ``clk_cfg`` cycles after
``rst_core_n`` falls (``make prove-crossing``, property ``core_reset_blocks``; the proof refutes
the third edge). It ends within 12 ``clk_cfg`` cycles after both resets have left their
synchronizers and the response of any access in flight has been taken (property
``link_bound``).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - AXI write and read presented in the same cycle
     - The write is done first, and the read returns the written value. A read that waited
       behind one write goes before the next write.
   * - write of the field map, the plane table or the grid geometry while tracks are in flight
     - SLVERR without effect, because the engine is not stopped and empty. The datapath never
       sees a configuration change during a batch.
   * - write of CONTROL or BATCH_IDLE at any time
     - Accepted. A change of run reaches ``trk_ready`` before the write response is given. A
       new BATCH_IDLE is used for the next decision to start a partial batch.
   * - access in flight when ``rst_core_n`` falls (a write is in flight from the transfer of
       its address or its data, whichever comes first)
     - It ends with OKAY or SLVERR, and never runs after the reset. With OKAY, a read returns
       the value from before the reset and a write took effect before it, which the reset then
       clears, except a word written to the field map. With SLVERR, a read returns zero and a
       write has no effect after the reset. A FIELD_HIGH write answered SLVERR this way may
       already have written its word.
   * - access presented during a core reset, or in the first cycle after ``rst_core_n`` rises
     - The address waits until both halves of the crossing are idle, then the access runs
       normally and sees the reset values. An address taken in the first cycles of the reset,
       before the slave has seen it (up to seven ``clk_cfg`` cycles, as above), ends with
       SLVERR as above. An address taken up to seven ``clk_cfg`` cycles after ``rst_core_n``
       falls ends with SLVERR, even where the reset has already ended.
   * - access in flight when ``rst_cfg_n`` falls
     - No response is given. A write may or may not take effect, and a read has no effect. No
       other access is made in its place.
   * - access presented in the first cycle after ``rst_cfg_n`` rises
     - The address waits until the crossing is idle, then the access runs normally. The
       configuration registers hold the values from before the cfg reset.
   * - FIELD_HIGH written after a reset of either domain, with no new FIELD_LOW
     - SLVERR without effect.
   * - FIELD_LOW[v] followed by FIELD_HIGH[w], v not w
     - SLVERR without effect. The low half of v stays staged.
   * - ``res_ready`` held low
     - The beat stays on ``res_data`` with ``res_valid`` high. The engine stops at its next
       unload, the input fills, and ``trk_ready`` stays low. No beat is lost or repeated.
   * - input buffer full
     - ``trk_ready`` falls. One beat transferred in the cycle after is kept, and none is lost.
   * - track packet cut by a core reset
     - Its beats are lost. After the reset, beats are dropped until index 0, so the remainder of
       the cut packet is counted in DROPPED_BEATS and the next whole packet is fitted.
   * - result packet cut by a core reset
     - The beats already sent are followed, after the reset, by beat 0 of a later packet. The
       receiver recognises the cut packet by the beat index and drops it.
   * - CONTROL.run cleared while a packet is half received
     - ``trk_ready`` falls. The partial packet is kept and completed when run returns to 1.
