=====================================
dpc_lane interface
=====================================

This document gives what is seen at the ports and registers of one lane
(``dpc_lane``). The data path and its arithmetic are given in the dpc_lane
specification. Bits are numbered from 0 at the least significant end, and a
number written 0x... is hexadecimal.

1 Ports
=======

Every port is a scalar or a packed vector. On each 8-wide bus, lane (sample)
k of a cycle is slice ``bus[W*k +: W]``, and k = 0 is earliest in time. The
ports are listed below, with the external delays of the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 18 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge of the block
     - Budget and use
   * - ``clk_dsp``
     - 1
     - in
     - 941 ps
     - north, next to the keep-out
     - data path clock
   * - ``clk_ring``
     - 1
     - in
     - 8 ns
     - north
     - ring clock, asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``
     - 1
     - in
     - none
     - north
     - asynchronous, active low, synchronized in ``clk_dsp``
   * - ``rst_ring_n``
     - 1
     - in
     - none
     - north
     - asynchronous, active low, synchronized in ``clk_ring``
   * - ``frm_data``
     - 16
     - in
     - ``clk_dsp``
     - west
     - input delay 375 ps, eight PAM4 symbols
   * - ``frm_valid``
     - 1
     - in
     - ``clk_dsp``
     - west
     - input delay 375 ps, low enters eight zero symbols
   * - ``dac_amp``
     - 64
     - out
     - ``clk_dsp``
     - east, below the keep-out
     - output delay 470 ps, eight 8-bit amplitude codes
   * - ``dac_phase``
     - 64
     - out
     - ``clk_dsp``
     - east, below the keep-out
     - output delay 470 ps, eight 8-bit phase codes
   * - ``ring_in_data``
     - 16
     - in
     - ``clk_ring``
     - north
     - input delay 4 ns
   * - ``ring_in_valid``
     - 1
     - in
     - ``clk_ring``
     - north
     - input delay 4 ns
   * - ``ring_out_data``
     - 16
     - out
     - ``clk_ring``
     - north
     - output delay 4 ns, registered
   * - ``ring_out_valid``
     - 1
     - out
     - ``clk_ring``
     - north
     - output delay 4 ns, registered
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - 8
     - in
     - shift
     - north
     - chain inputs, chain i on bit i, input delay 4 ns in ``shift``
   * - ``scan_out``
     - 8
     - out
     - shift
     - north
     - chain outputs, output delay 4 ns in ``shift``, tied 0 in the RTL
       and stitched by the flow

The parameter ``TAPS`` (15 to 31, default 15) sets the FIR tap count. The
DAC buses carry a code in every cycle and have no valid signal.

2 Framer input
==============

Symbol k of a cycle is ``frm_data[2k+1:2k]``, Gray coded. Inside the lane
each symbol is carried as three bits (zero, sign, mag3), with zero = 1 for a
cycle in which ``frm_valid`` was low. The coding is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15

   * - ``frm_data[2k+1:2k]``
     - Symbol value
     - zero
     - sign
     - mag3
   * - 00
     - -3
     - 0
     - 1
     - 1
   * - 01
     - -1
     - 0
     - 1
     - 0
   * - 11
     - +1
     - 0
     - 0
     - 0
   * - 10
     - +3
     - 0
     - 0
     - 1
   * - any, ``frm_valid`` low
     - 0
     - 1
     - 0
     - 0

The sign is the inverse of the high bit and mag3 the inverse of the low bit.
The input is sampled in every cycle, and the data path uses it only while
the run bit is 1 (dpc_lane specification, section 7).

3 DAC outputs
=============

Byte k of ``dac_amp`` is the unsigned amplitude code of sample k, and byte k
of ``dac_phase`` its phase code in units of 2^-7 turn (two turns full scale).
Both buses carry code 0 in every byte while the run bit is 0, while BIST is
busy, while the ``clk_dsp`` domain is in reset, and for the fill cycles after
a start. From release 1.4 on the phase codes can be inverted by OUTPUT_CONTROL
(section 5.3), and the forced code 0 is never inverted. The values and the
fill are given in the dpc_lane specification, sections 3 and 7.

4 Control ring
==============

4.1 Words and frames
--------------------

The ring carries 16-bit words with a valid bit on ``clk_ring``. A frame is
exactly three consecutive valid words: header, address and data. Valid must
be low for at least one cycle between frames. Each lane forwards every word
with a latency of exactly one ``clk_ring`` cycle, because ``ring_out_data``
and ``ring_out_valid`` are registers loaded from ``ring_in_data`` and
``ring_in_valid`` through the lane's node logic.

4.2 Header word
---------------

The header bits are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Name
     - Meaning
   * - 15
     - write
     - 1 for a write, 0 for a read
   * - 14
     - broadcast
     - 1 addresses every lane (writes only)
   * - 13
     - done
     - set by the lane that acted on the frame
   * - 12:4
     - reserved
     - sent as zero, ignored by the lane and forwarded as received
   * - 3:0
     - hop
     - number of lanes still to pass before the addressed lane

The lane that receives the frame first from the ring master is reached with
hop = 0, the next with hop = 1, and so on.

4.3 Node action
---------------

A lane acts on a frame when done = 0 and either broadcast = 1 or hop = 0.
The header that it forwards is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Header received
     - Lane action
     - Header forwarded
   * - done = 1
     - none
     - unchanged
   * - done = 0, broadcast = 1, write = 1
     - acts
     - unchanged
   * - done = 0, broadcast = 1, write = 0
     - none (reads are never broadcast)
     - unchanged
   * - done = 0, broadcast = 0, hop = 0
     - acts
     - done set, hop stays 0
   * - done = 0, broadcast = 0, hop > 0
     - none
     - hop decreased by one

The header is rewritten when it arrives, before the lane knows whether the
frame will be complete. The lane acts on the frame at its data word. A read
that the lane acts on has its data word replaced by the read result, and
every other address and data word is forwarded as received.

A lane takes a header only in the first valid word after a cycle of valid
low. A fourth consecutive valid word, and every valid word after it until
valid is low again, is forwarded unchanged and not acted on, and the first
three words are acted on as a frame.

4.4 Address ranges
------------------

The address word selects the register space as given below. The lane decodes
all 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Space
   * - 0x0000 to 0x00FF
     - ``clk_dsp`` registers (section 5.1), reached by a transfer
   * - 0x0100 to 0x01FF
     - ``clk_ring`` registers (section 5.2), served in the frame
   * - 0x0200 to 0xFFFF
     - none, a write has no effect and a read returns 0x0000 in the frame

5 Registers
===========

5.1 clk_dsp registers
---------------------

The registers at addresses 0x0000 to 0x00FF are held in the ``clk_dsp``
domain and are reached through the transfer of section 6. Their map is given
below. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Address
     - Name
     - Bits
     - Function
   * - 0x0000
     - CONTROL
     - [0] run, [1] bist_start
     - run starts and stops the data path. bist_start = 1 starts BIST and
       reads back 0.
   * - 0x0001
     - FIR_SHIFT
     - [2:0]
     - FIR output shift S
   * - 0x0002
     - SLOPE_LIMIT
     - [8:0]
     - slope limit L, bits 15:9 are ignored and a write whose bits 8:0
       exceed 256 is rejected
   * - 0x0003
     - DELAY_CYCLES
     - [6:0]
     - Dc, whole cycles of delay
   * - 0x0004
     - DELAY_SAMPLES
     - [2:0]
     - Ds, whole samples of delay
   * - 0x0005
     - DELAY_FRACTION
     - [7:0]
     - mu, fraction of a sample in units of 1/256
   * - 0x0006
     - OUTPUT_CONTROL
     - [0] phase_invert
     - inverts the phase codes, release 1.4 only (section 5.3)
   * - 0x0008
     - TABLE_ADDR
     - [7:0]
     - next table entry to write
   * - 0x0009
     - TABLE_DATA_LO
     - [15:0]
     - low half of the entry
   * - 0x000A
     - TABLE_DATA_HI
     - [15:0]
     - writes {HI, LO} to all eight table SRAMs at TABLE_ADDR, then
       TABLE_ADDR increments (255 wraps to 0)
   * - 0x0040 + 2j
     - TAP_I[j]
     - [11:0]
     - in-phase tap j, j = 0 to TAPS-1
   * - 0x0041 + 2j
     - TAP_Q[j]
     - [11:0]
     - quadrature tap j

Every register resets to 0. A fetch of CONTROL returns run in bit 0 and 0
in bit 1. TABLE_DATA_LO keeps its value until it is written again, so two
TABLE_DATA_HI writes in a row commit the same low half. A fetch of
TABLE_DATA_HI returns the last high half written. The stored triple of a tap
is computed when the tap is written. A write to an unlisted address in this
range is accepted and has no effect in every state, and a fetch from it
returns 0. Taps beyond TAPS-1 are unmapped. The table SRAMs can be written
but not read over the ring, and their contents are kept through a reset and
destroyed by BIST.

5.2 clk_ring registers
----------------------

The registers at addresses 0x0100 to 0x01FF are held in the ``clk_ring``
domain and are read or written in the frame itself. Their map is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0100
     - STATUS
     - read
     - status bits, table below
   * - 0x0101
     - BIST_DONE
     - read
     - [9:0] done per macro
   * - 0x0102
     - BIST_PASS
     - read
     - [9:0] pass per macro
   * - 0x0103
     - FETCH_DATA
     - read
     - [15:0] value of the last completed fetch, held until the next fetch
       completes
   * - 0x0104
     - STATUS_CLEAR
     - write
     - a 1 in bit 0, 1 or 2 clears that sticky STATUS bit

Bit m of BIST_DONE and BIST_PASS belongs to macro m: bits 0 to 7 are the
table SRAMs of sample positions 0 to 7 and bits 8 and 9 the delay SRAMs 0
and 1. The ten macros are tested in step, so the ten done bits are equal. A
write to a read-only register has no effect, and a read of STATUS_CLEAR or
of an unlisted address in this range returns 0. The STATUS bits are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 55

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - overrun
     - sticky
     - a frame that needed a transfer was dropped by the spacing rule of
       section 6.3
   * - 1
     - rejected
     - sticky
     - a write was rejected by the ``clk_dsp`` half
   * - 2
     - lost
     - sticky
     - a transfer was dropped because the ``clk_dsp`` domain was in reset
   * - 3
     - fetch_valid
     - level
     - FETCH_DATA holds the value of the last fetch started
   * - 4
     - dsp_reset
     - synchronized
     - the ``clk_dsp`` half is in reset, or in the 2 cycles after it, or
       has not yet seen req low since
   * - 5
     - bist_busy
     - synchronized
     - BIST is running
   * - 6
     - bist_done
     - qualified
     - BIST has ended and BIST_DONE and BIST_PASS hold its results
   * - 7
     - bist_pass
     - qualified
     - bist_done is 1 and all ten macros passed
   * - 8
     - run
     - synchronized
     - the run bit of the ``clk_dsp`` domain
   * - 9
     - transfer_busy
     - level
     - a transfer is in flight
   * - 15:10
     - reserved
     - none
     - read 0

5.3 Output control
------------------

The register OUTPUT_CONTROL is part of the lane from release 1.4 on: release
1.4 added it to release 1.3 as the phase drive inversion ECO, and from
release 1.5 it is in the lane's RTL. Release 1.3 does not have it, and a
write to 0x0006 is accepted there with no effect and a fetch returns 0, as at
any unlisted address. The register is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 10 40

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x0006
     - OUTPUT_CONTROL
     - [0] phase_invert
     - 0
     - 1 inverts the phase code of every sample on ``dac_phase``

The bit serves lanes whose phase modulator is driven through an inverting
driver. With phase_invert at 1, byte k of ``dac_phase`` carries 255 - c in
place of the phase code c of sample k. This is the ones' complement of the
8-bit code, which mirrors the code about mid-scale. It differs from the
negated code by one code, a constant phase offset of no optical consequence.
The bytes of ``dac_phase`` are given below for each value of the bit.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - phase_invert
     - Byte k, unforced cycle
     - Byte k, forced cycle
   * - 0
     - c, as in release 1.3
     - 0
   * - 1
     - 255 - c
     - 0

The forcing of section 3 is unchanged and applies whatever phase_invert
holds. ``dac_amp``, the latency, the throughput and the ports are the same
at either value, and with phase_invert at 0 the lane behaves as release 1.3.

OUTPUT_CONTROL is written and read like the other data-path configuration
registers, through the transfer of section 6, by a split read and by a
broadcast write. Bits 15:1 read 0 and are ignored on write. A write while
run = 1 or BIST is busy is rejected (section 6.2), sets STATUS.rejected and
leaves phase_invert unchanged. The register is cleared by the ``clk_dsp``
reset (``rst_dsp_n`` through its synchronizer) and keeps its value through a
``clk_ring`` reset.

6 Transfers to clk_dsp
======================

6.1 Write and fetch
-------------------

A frame that a lane acts on with an address in 0x0000 to 0x00FF starts a
transfer, which crosses to ``clk_dsp`` by a four-phase handshake. The ring
half loads the address, the data and the kind (write or fetch) into held
registers and raises req. The ``clk_dsp`` half synchronizes req, performs
the transfer, and raises ack with a held accepted or rejected flag. For a
write it accepts or rejects the write and applies it. For a fetch it captures
the addressed register into a held register. The flag and the fetched value
are loaded only when a request is served and are not cleared by a reset, so
they keep the result of a transfer until the next one is served, which needs
a new req. The ring half synchronizes ack,
drops req, sets rejected for a rejected write, and for a fetch loads
FETCH_DATA from the held value and sets fetch_valid. The ``clk_dsp`` half
drops ack when it sees req low. The transfer is in flight from the raising of
req until the synchronized ack is low again.

A read frame to a ``clk_dsp`` address returns 0x0000 in its data word and
clears fetch_valid when its fetch starts. The value is read later from
FETCH_DATA (section 9.6).

A frame that the lane acts on with an address in 0x0100 to 0x01FF never
starts a transfer. A read returns the addressed register in the data word of
the same frame, and a write acts at once.

6.2 Rejected writes
-------------------

The ``clk_dsp`` half rejects the writes listed below, and a rejected write
changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Write
     - Rejected when
   * - FIR_SHIFT, SLOPE_LIMIT, DELAY_CYCLES, DELAY_SAMPLES,
       DELAY_FRACTION, TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI, TAP_I,
       TAP_Q
     - run = 1 or BIST busy
   * - OUTPUT_CONTROL (release 1.4 on)
     - run = 1 or BIST busy
   * - SLOPE_LIMIT
     - value above 256
   * - CONTROL with bist_start = 1
     - run = 1 or BIST busy
   * - CONTROL with run = 1
     - BIST busy
   * - CONTROL with run = 1 and bist_start = 1
     - always

A fetch is never rejected.

6.3 Frame spacing
-----------------

A lane starts a transfer only when none is in flight and at least 12
``clk_ring`` cycles have passed since it last started one. Frames that start
transfers to one lane must therefore be at least 12 cycles apart, counted
from one header to the next, and a closer frame is dropped with overrun. A
dropped frame does not restart the count. At the lane's clocks a transfer
ends 5 ``clk_ring`` cycles after its data word (two synchronizations each
way, the ``clk_dsp`` steps taking under one ``clk_ring`` cycle), so the count
leaves 7 cycles of margin. Frames to ``clk_ring`` registers and frames
addressed to other lanes need only the one idle cycle of section 4.1.

6.4 Timing of run
-----------------

A write of CONTROL with run = 1 to a stopped lane gives the start pulse in
the ``clk_dsp`` cycle after the edge that accepts it, and run reads 1 from
the edge after that. A write of CONTROL with run = 0 clears run at the edge
that accepts it, and both buses carry code 0 from the next edge.

7 Status synchronization
========================

The ``clk_dsp`` signals dsp_reset, run, bist_busy and bist_done pass
``dpc_sync`` into ``clk_ring`` continuously and appear in STATUS two to
three ``clk_ring`` cycles after they change. The per-macro pass bits change
only at the end of a BIST, at the edge that raises bist_done, and neither a
BIST start nor a ``clk_dsp`` reset clears them. Both clear bist_done instead.
The pass bits are sampled into BIST_PASS in the cycle after the synchronized
bist_done rises, and STATUS.bist_done is set in the same cycle. While the
synchronized bist_done is low, STATUS bits 6 and 7, BIST_DONE and BIST_PASS
read 0. After a ``clk_dsp`` reset they therefore read 0 from the cycle in
which dsp_reset appears, and a reset can make the results of a BIST vanish
but never show them as failed.

8 Resets
========

The two resets are asynchronous inputs, each synchronized in its own domain
by two flops. Their minimum lengths are given in the dpc_lane specification,
section 5. A reset clears every register of its own domain except the
transfer result words and the BIST pass bits of ``clk_dsp``, which are loaded
only when a request is served and when a BIST ends (sections 6.1 and 7), so
that they stay stable while ``clk_ring`` can load them. No port accepts a
transfer while the logic behind it is in reset. The outcome of each
reset alone and of both together is given in section 9.

9 Outcomes where requests meet
==============================

9.1 Memories
------------

The outcomes at the SRAMs are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - table write against a functional table read
     - Table writes are rejected while run = 1, so the two never meet in a
       running lane. While stopped the write takes the port, and the buses
       carry code 0.
   * - BIST against run
     - A BIST start while run = 1, run = 1 while BIST is busy, and both in
       one write are rejected. BIST therefore never meets a functional
       access.
   * - BIST start while BIST is busy
     - rejected
   * - delay SRAM read and write of one address at one edge
     - the read returns the old word

9.2 Writes while running or during BIST
---------------------------------------

Writes that arrive while run = 1 or BIST is busy are rejected as listed in
section 6.2. The writes that are accepted in these states are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Outcome
   * - CONTROL = 0 while running
     - accepted, the lane stops and both buses carry code 0
   * - CONTROL with run = 1 while running
     - accepted, no start pulse, the data path runs on
   * - CONTROL = 0 while BIST is busy
     - accepted, no effect, BIST runs on
   * - unlisted ``clk_dsp`` address, 0x0006 included in release 1.3 only
     - accepted, no effect
   * - ``clk_ring`` register
     - acts at once in every state

9.3 Frames during a transfer
----------------------------

A frame that needs a transfer while one is in flight in the same lane, or
within 12 cycles of the last start (overrun), is dropped and sets overrun.
The lane still acts on the header, so the frame is forwarded with done set,
and a dropped read returns 0x0000 and leaves fetch_valid and FETCH_DATA as
they were. While STATUS.dsp_reset is 1 such a frame is dropped with lost
instead, and overrun is not set. A frame to a ``clk_ring`` register is served
in the same frame while a transfer is in flight.

9.4 Sticky bits
---------------

A sticky bit that is set and cleared by STATUS_CLEAR in the same cycle
stays set, so that no event is missed. A read of STATUS in the frame that
sets a bit returns the value before it.

9.5 Broadcast
-------------

A broadcast write acts in every lane and leaves the ring with its header
unchanged. To a ``clk_dsp`` address it starts one transfer in each lane, and
each lane sets its own overrun, lost or rejected bit. A broadcast write to
STATUS_CLEAR clears the bits in every lane. A broadcast read is acted on by
no lane, and its data word leaves the ring as it was sent.

9.6 Split reads
---------------

A ``clk_dsp`` register is read in two frames. The first reads the register's
address, which starts a fetch and returns 0x0000. A later frame reads
FETCH_DATA (0x0103), which returns the value of the last completed fetch. A
read of STATUS shows fetch_valid = 1 once that fetch has completed. At the
lane's clocks the fetch completes in time for a frame whose header follows
the fetch's header by 4 ``clk_ring`` cycles, the closest that the next frame
can follow, so the next read frame already returns the new value. The data
word of any read returns the register that the read addresses. A read of another
``clk_dsp`` address starts a new fetch (or is dropped with overrun), and a
read of FETCH_DATA before the fetch completes returns the previous value with
fetch_valid = 0. A fetch lost to a ``clk_dsp`` reset leaves fetch_valid at 0
and sets lost.

9.7 Partial frames and spacing
------------------------------

A valid low after one or two words discards the partial frame. The lane acts
on nothing of it, starts no transfer and changes no register. Its header is
forwarded rewritten as for a full frame (section 4.3), and its address word
as received. A frame that starts a transfer less than 12 cycles after the
previous start in the same lane is dropped with overrun (section 6.3).

9.8 Resets
----------

The outcome of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - ``rst_dsp_n`` alone
     - Every ``clk_dsp`` register is cleared (run 0, taps 0, TABLE_ADDR 0,
       Dc, Ds and mu 0, FIR_SHIFT 0, SLOPE_LIMIT 0, phase_invert 0 in
       release 1.4, BIST idle and bist_done cleared, so that its results
       read 0) and ack drops. The transfer result words are kept. The
       data path is cleared, ``frm_*`` are ignored and both buses carry
       code 0. The tables keep their contents.
       The ``clk_dsp`` half serves no request until 2 cycles after the reset
       and until it has seen req low, and STATUS.dsp_reset is 1 until then.
       On the synchronized dsp_reset the ring half drops req and sets lost
       if req is still high, even if its ack was seen in the same cycle. A
       transfer whose ack was seen first completes with its own result, and
       is not reported lost, even while its ack is still being synchronized
       low. A lost fetch leaves fetch_valid at 0 and FETCH_DATA as it was.
       A write is applied once or not at all, never twice or in part, and a
       write applied just before the reset is then cleared by it.
   * - ``rst_ring_n`` alone
     - The sticky bits, fetch_valid, FETCH_DATA, req, the spacing count and
       the node's framing state are cleared. ``ring_out_valid`` and
       ``ring_out_data`` are 0 while the synchronized reset is high. The
       ``clk_dsp`` half sees req low and drops ack as usual. A write whose
       req was raised before the reset is applied exactly once with its own
       address and data, because req is high for at least one
       ``clk_ring`` cycle and the held word is cleared only a cycle after req
       falls. Its outcome is not reported. STATUS bits 6 and 7, BIST_DONE and
       BIST_PASS read 0 and are captured again from the held ``clk_dsp``
       results 3 cycles after the reset ends. The data path runs on.
   * - both together
     - Both domains are cleared as above. The ``clk_dsp`` half finds req low
       after its reset and serves nothing from before it.
   * - ring reset in mid-frame
     - The frame is not acted on. Words that arrive while the synchronized
       reset is high are not forwarded, so later lanes see valid low and
       discard the partial frame. After the reset ends the lane forwards
       every word unchanged and acts on none until it has sampled valid low.
       A reset lasts at least 4 cycles and a frame 3 words, so the rest of an
       interrupted frame has passed during the reset, and a frame that began
       during the reset leaves the lane as a partial frame.
   * - header in the first cycles after a ring reset
     - A frame whose header reaches the lane before it has sampled valid low
       is forwarded complete and unchanged, and a later lane acts on it with
       a hop count one too high. Valid must therefore be low at the lane's
       input for 4 ``clk_ring`` cycles after ``rst_ring_n`` rises.
   * - first access after a reset
     - After ``rst_ring_n`` the first frame that follows a cycle of valid
       low is served. After ``rst_dsp_n`` rises, a frame that needs a
       transfer is served once the synchronized dsp_reset is 0. A frame
       whose data word arrives at the first or second ``clk_ring`` edge
       after the rise is dropped with lost, one at the third edge is dropped
       with lost or served depending on the phase of the clocks, and one at
       the fourth edge or later is served.
       ``frm_data`` is used from the first cycle after a start (dpc_lane
       specification, section 7).
