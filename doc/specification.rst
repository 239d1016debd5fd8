=====================================
dpc_lane specification
=====================================

1 Function
==========

The lane precompensates chromatic dispersion for one transmitter of an
eight-lane direct-detection optical DSP. It takes eight PAM4 symbols a cycle
from the framer, forms eight complex field samples with a FIR filter,
converts each sample to polar form, unwraps the phase and drives two DACs:
one for the intensity modulator (amplitude) and one for the phase modulator
(phase). A programmable delay on the amplitude path matches the optical
delay between the two modulators.

The block ``dpc_lane`` is hardened once in ASAP7 and placed eight times in
the chip top without change. It is one level, and its only macros are ten
SRAMs. The main figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - ``clk_dsp``
     - 1.0625 GHz (941 ps)
   * - throughput
     - 8 samples a cycle (8.5 GS/s), no stalls
   * - latency, input register to DAC registers
     - 23 cycles (limit 25), programmed delay excluded
   * - FIR taps (``TAPS``)
     - 15 to 31, set to 15 (the default)
   * - alignment delay
     - 0 to 1023 + 255/256 samples (just under 128 cycles), in steps of
       1/256 sample
   * - control
     - 16-bit register ring on ``clk_ring`` (125 MHz, asynchronous)

The ports, the ring and the registers are given in the dpc_lane interface.

2 Number formats
================

The formats of the data path are given below. Angles and phases are in units
of 2^-11 turn unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - tap h (I and Q)
     - 12-bit two's complement, weight 2^-11
   * - stored triple 3h
     - 14-bit two's complement
   * - FIR sum before the shift
     - 19-bit two's complement, units of 2^-11
   * - FIR shift S
     - 3 bits, 0 to 7
   * - FIR output I, Q
     - 16-bit two's complement, saturated to -32768 to 32767
   * - amplitude drive code
     - 16-bit unsigned in the table and the delay line, 8-bit on ``dac_amp``
   * - angle
     - 11-bit unsigned, 0 to 2047
   * - slope limit L
     - 9 bits, 0 to 256
   * - phase accumulator A
     - 12-bit state (0 to 4095), 14-bit loop sum (-2048 to 6143)
   * - phase code
     - 8 bits, top 8 bits of the 12-bit sample phase (2^-7 turn, two turns
       full scale)
   * - Dc, Ds, mu
     - 7 bits (cycles), 3 bits (samples), 8 bits (mu/256 sample)

3 Data path
===========

3.1 Pipeline
------------

The pipeline runs in every cycle with no stall. Edges are counted from the
edge that loads the input register (edge 0), and both paths reach the DAC
registers at edge 23, two cycles inside the limit of 25. A register of a unit
loads at exactly the edge given below, and a unit may add internal registers
only within its own edge range. The amplitude leaves the polar unit at
edge 8 and the angle at edge 16.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Unit
     - Register contents
   * - 0
     - ``dpc_input``
     - ``frm_data`` and ``frm_valid`` at the west pins, decoded after the
       register
   * - 1, 2
     - ``dpc_fir``
     - product select and carry-save levels
   * - 3
     - ``dpc_fir``
     - carry-propagate add to the 19-bit sums
   * - 4
     - ``dpc_fir``
     - shift, round and saturate to fir_i, fir_q
   * - 5
     - ``dpc_polar_lane``
     - magnitudes, signs and zero flag
   * - 6
     - ``dpc_polar_lane``
     - compare and swap, table address at the SRAM pins
   * - 7
     - ``dpc_polar_lane``
     - table SRAM samples the address, rotation by atan(1/2)
   * - 8
     - ``dpc_polar_lane``
     - table entry (amplitude to the delay line), rotation by atan(1/4)
   * - 9 to 15
     - ``dpc_polar_lane``
     - one decided rotation each, atan(1/4) again, then atan(2^-3) to
       atan(2^-8)
   * - 16
     - ``dpc_polar_lane``
     - last decision, eight 11-bit angles
   * - 17
     - ``dpc_unwrap``
     - difference, wrap to half a turn, clamp to the slope limit
   * - 18
     - ``dpc_unwrap``
     - prefix sums
   * - 19
     - ``dpc_unwrap``
     - minimum and maximum, fold thresholds
   * - 20
     - ``dpc_unwrap``
     - accumulator loop and sample phases
   * - 21, 22
     - ``dpc_unwrap``
     - phase code and balance, phase_code at edge 22
   * - 9
     - ``dpc_delay_line``
     - amplitude write register at the delay SRAM pins
   * - 10, 11
     - ``dpc_delay_line``
     - read address register, SRAM write and read
   * - 12
     - ``dpc_delay_line``
     - read register and the two older words
   * - 13
     - ``dpc_delay_line``
     - sample-offset window select (0 to 7 samples)
   * - 14 to 22
     - ``dpc_farrow``
     - coefficients, Horner steps with mu, saturate and balance, amp_code at
       edge 22
   * - 23
     - ``dpc_output``
     - ``dac_amp`` and ``dac_phase``, code 0 forcing

3.2 Input
---------

The input register holds the raw ``frm_data`` and ``frm_valid``. Each symbol
is decoded to its triple (zero, sign, mag3) after the register, as given in
the dpc_lane interface, section 2. The symbol value s is 0 when zero is set,
and otherwise plus or minus 1 or 3.

3.3 FIR
-------

Sample k of cycle t is output n = 8t + k of

  y[n] = sum over j = 0 to TAPS-1 of h[j] * s[n-j],

computed once with the in-phase taps and once with the quadrature taps. Tap 0
multiplies the newest symbol. The eight outputs share the taps, and the
symbol history holds the previous TAPS-1 symbols and resets to zero. The
product of tap j and a symbol is selected as 0 when zero is set, else 3h when
mag3 is set and h otherwise, and it is negated when sign is set. The 19-bit
sum cannot overflow, because 31 taps of magnitude 2048 times 3 reach only
190,464. The output is

  fir = sat16((sum * 2^S + 1) >>> 1),

an arithmetic shift that rounds half up, saturated to 16 bits.

The longest-reach tap set (``model/taps.py``) drives the sustained workload.
It is the least-squares fit, on 4096 evenly spaced frequencies across the
Nyquist band of 8.5 GBd (up to 4.25 GHz either side of the carrier), of the
inverse fibre response exp(+j beta2/2 w^2 z), delayed by (TAPS-1)/2 samples. The fibre is standard
single-mode fibre at 1550 nm with D = 17 ps/(nm km), so beta2 =
-21.68 ps2/km. Each tap component is rounded to 12 bits at weight 2^-11. The
reach z is the largest whole kilometre at which the normalized mean-square
error of the quantized response over the band is at most -20 dB. The shift
S is the largest value at which at most 0.1% of the I and Q outputs saturate
over 65,536 random PAM4 symbols (seed 1). The set at 15 taps is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value at 15 taps
   * - reach
     - 1109 km (18,853 ps/nm)
   * - fit error
     - -20.0 dB
   * - largest tap component
     - 688
   * - FIR shift S
     - 2
   * - saturated outputs
     - none at S = 2 (0.9% at S = 3)
   * - peak output
     - 26,868

The tap count was set to 15 from trial synthesis. The FIR and tap bank
cost about 1,570 mapped cells a tap and the other units about 51,000, so
even 15 taps leave the lane above the planned 48,000 placed instances, and
15 comes nearest.

3.4 Polar conversion
--------------------

Each of the eight samples has its own ``dpc_polar_lane`` and table SRAM, and
the eight tables hold identical contents. An input of exactly zero
(I = Q = 0) gives amplitude 0 and angle 0, because it clears the entry
register.

**Fold (edges 5 and 6).** The pair (I, Q) is folded into the octant 0 <= y <= x
with x = min(abs(I), 32767) and y = min(abs(Q), 32767), both 15-bit
unsigned, so -32768 is taken as -32767. The two are swapped when y > x. The
octant bits (swap, I negative, Q negative) travel with the sample. The table
address is

  address = k * k + max(w - 1, 0), with k = x[14:11] and w = {y[14:11], x[10]}.

Column pair k covers 2048 codes of x and holds 2k + 1 cells. Below y = 2048
the pair is one cell of 2048 x 2048 codes, and above it each column of 1024
codes of x has cells of 2048 codes of y. The 16 pairs fill the 256 addresses
exactly, and every address is reached.

**Entry.** The table entry format is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:16
     - amplitude drive code, 16-bit unsigned
   * - 15:2
     - coarse angle, 14-bit two's complement in units of 2^-16 turn
   * - 1
     - direction of the rotation by atan(1/4), 1 for clockwise
   * - 0
     - direction of the rotation by atan(1/2), 1 for clockwise

The contents are computed by ``model/tables.py``. The intensity modulator is
taken as a push-pull Mach-Zehnder biased at null, with field sin(pi/2 v) for
a normalized drive v, so the amplitude code of a cell is
round(65535 (2/pi) asin(min(r/32768, 1))), rounded half up, where r is the
magnitude of the centroid of the cell's folded integer points. The coarse
angle is the sum of plus or minus atan(1/2) and plus or minus atan(1/4), of
magnitude 12.53 or 40.60 degrees, stored as round(angle / 2 pi 2^16). The
CORDIC converges for a residual of at most atan(1/4) + atan(2^-3) + ... +
atan(2^-8) + atan(2^-8) = 28.32 degrees. Of the four coarse angles, the
table takes the one whose range holds the cell's angles with the largest
margin, counting only the part of the cell above magnitude 4096, or the
whole cell when none of it is.

**Directions.** The two table rotations start before the entry arrives, so
the hardware decodes their directions from the cell and ignores entry bits
1:0. The rotation by atan(1/2) is always clockwise, and the rotation by
atan(1/4) is clockwise when x[14:11] is not 0 and 2 y[14:11] >= x[14:11].
This agrees with the table's choice on every cell, and the table generator
writes the same values into bits 1:0.

**CORDIC (edges 7 to 16).** The CORDIC works on x and y shifted left by two
guard bits, x as 18-bit unsigned and y as 18-bit two's complement, both
wrapping. A clockwise rotation by atan(2^-i) gives x + (y >> i) and
y - (x >> i), and an anticlockwise one x - (y >> i) and y + (x >> i), with
arithmetic shifts. A decided rotation is clockwise when y >= 0. The angle
starts at the coarse angle and, for each decided rotation, adds
alpha(i) = round(atan(2^-i) / 2 pi 2^16) when it is clockwise and subtracts
it otherwise. The schedule is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - 7
     - rotation by atan(1/2), clockwise
   * - 8
     - rotation by atan(1/4) in the decoded direction, coarse angle loaded
   * - 9
     - atan(1/4) again, decided
   * - 10 to 15
     - atan(2^-3) to atan(2^-8), one decided rotation each
   * - 16
     - a last decision adds plus or minus alpha(9) without a rotation

The rotation angles in units of 2^-16 turn are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10

   * - i
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - alpha(i)
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20

**Unfold.** The folded angle a is a 16-bit two's complement value
in units of 2^-16 turn. With negate = swap XOR (I negative) XOR
(Q negative), the quarter is 2 - swap when I is negative and swap otherwise,
and it is negated (modulo 4) when Q is negative. The turn is
t = (plus or minus a + 2^14 quarter) modulo 2^16, with a negated when negate
is 1, and the output angle is ((t + 16) modulo 2^16) >> 5, an 11-bit angle
rounded half up and wrapped. The hardware puts the quarter turn, the
rounding and the negation into the start value of the angle at edge 8 and
turns the sign of each later step under negation, which gives the same
result modulo 2^16.

The angle error against atan2 must be at most 2 units of 2^-11 turn for
every input whose magnitude is above 4096 (1/8 of full scale).

3.5 Phase unwrap
----------------

The unwrap works on the eight angles a[0] to a[7] of a cycle, with a[-1]
the last angle of the previous cycle. For each sample it forms the
difference d[k] = a[k] - a[k-1], wrapped into -1024 to 1023, and clamps it to
-L to +L. The prefix sums are p[k] = d[0] + ... + d[k]. One offset F is
chosen per cycle from the accumulator A:

* F = -2048 when A + max(p) > 4095,
* F = +2048 when A + min(p) < 0,
* F = 0 otherwise.

The hardware registers the thresholds T_high = 4095 - max(p, 0) and
T_low = -min(p, 0) at edge 19 and compares A against them at edge 20
(F = -2048 when A > T_high, +2048 when A < T_low), which selects the same
offset. The sample phases are phase[k] = A + p[k] + F, all in 0 to 4095, and A takes
phase[7]. The phase code of sample k is phase[k] >> 4. The prefix sums of a
cycle span at most 7L = 1792 units, less than one turn, so one offset always
brings all eight phases into range. A and the previous angle reset and clear
to zero, and the previous angle is the unclamped angle a[7].

3.6 Alignment delay and Farrow
------------------------------

The amplitude code x[n] of sample n = 8c + k (16 bits, from the table entry)
is delayed by i + f samples relative to its phase code, with i = 8 Dc + Ds
and f = mu/256. The output of lane k interpolates between x[n-i] (newest),
x[n-i-1] and x[n-i-2] (oldest).

The delay SRAMs hold one word of eight samples per cycle, lanes 0 to 3 in
SRAM 0 and lanes 4 to 7 in SRAM 1 (lane k at bits 16k+15:16k of its SRAM).
The write address steps by one each cycle from 0 after a clear. The read
address trails the write address by Dc + 1 at every SRAM edge, so the word of
cycle c is read at the edge that writes the word of cycle c + Dc + 1. At
Dc = 127 both ports address one word and the SRAM returns the old word.
The read register and two older registers hold the word read, the
word before it and the last sample of the word before that, a span of 17
samples in which span sample s is x[8(c - Dc) - 9 + s]. The window select at
edge 13 takes the ten span samples from s = 7 - Ds, so window sample m is
x[8(c - Dc) - Ds - 2 + m] and lane k uses window samples k + 2, k + 1 and k.

The Farrow filter evaluates the three-point Lagrange interpolator

  y = x0 + f (x1 - x0) + f (f - 1)/2 (x0 - 2 x1 + x2),

with x0 = x[n-i], x1 = x[n-i-1] and x2 = x[n-i-2], in the fixed-point steps
given below. All shifts are arithmetic and round toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 14
     - c0 = x0, g = (x0 - x1) >> 2 (15 bits), d2 = (x0 - 2 x1 + x2) >> 5
       (13 bits)
   * - 15, 16
     - slope = (-64 g - (256 - mu) d2 + 40 - ((256 - mu) >> 1)) >> 7
       (15 bits), carry-save at 15 and added at 16
   * - 17, 18
     - r = (32 c0 + mu slope + 4096) >> 13 (11 bits), carry-save at 17 and
       added at 18
   * - 19
     - amp_code = r saturated to 0 to 255
   * - 20 to 22
     - balance registers

The constant 40 - ((256 - mu) >> 1) adds half a unit and removes the mean
truncation of g and d2, so the value before the last rounding is within
6 LSB (of the 16-bit code) of the exact interpolator. At mu = 0 the result
is (x0 + 128) >> 8 saturated to 255, the 16-bit code rounded half up.

3.7 Output
----------

``dpc_output`` loads ``dac_amp`` and ``dac_phase`` at edge 23 from amp_code
and phase_code, or loads code 0 on both buses while run is 0, during a
``clk_dsp`` reset and during the fill (section 7). Run is 0 while BIST is
busy, because run = 1 is rejected then. In release 1.4 the phase code can be
inverted ahead of the forcing (section 14).

4 Memories
==========

The ten macros are the platform's, each behind a wrapper that holds the
functional, load and BIST multiplexers. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - Count
     - Macro
     - Size
     - Use
   * - 8
     - ``fakeram7_256x32``, 1RW
     - 8.36 x 42.0 um
     - polar table, one per sample position, wrapper ``dpc_table_ram``
   * - 2
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6 um
     - alignment delay, wrapper ``dpc_delay_ram``, write mask tied on

A table read is valid after the edge that sampled the address and holds while
the macro is not enabled. A table write returns the old word, and a load
write takes the port ahead of a functional read. A read and a write of one
delay SRAM address at one edge return the old word. The chip enables are held
off while ``scan_en`` is 1. The table is loaded by a broadcast write to all
eight SRAMs.

BIST runs March C- on all ten macros in parallel with solid backgrounds of 0
and 1: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It is
started by CONTROL.bist_start while the lane is stopped. The ten macros are
stepped together over 256 addresses, and the delay SRAMs take part only at
addresses 0 to 127, so BIST is busy for 2,562 ``clk_dsp`` cycles (2.41 us),
the last two for the final compare and the capture of the results. The pass
bits of each macro are loaded at the edge that raises done and held until
the next BIST ends. Done is held until the next BIST start or a ``clk_dsp``
reset. BIST destroys the table contents.

The macro Liberty views are typical only, so the table read is taken as its
clock-to-output of 218 ps derated by 10%, 240 ps. Every figure that rests on
these views is an estimate.

5 Clocks and resets
===================

5.1 Clocks
----------

The two clocks are asynchronous and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Serves
   * - ``clk_dsp``
     - 941 ps
     - 10 ns
     - data path, configuration, BIST, SRAMs, DAC registers
   * - ``clk_ring``
     - 8 ns
     - 10 ns
     - ring node, ring half of the crossing, status

Each tree is held to the budget below, measured on the routed lane with
extracted parasitics from the clock port to each register clock pin, at the
slow (SS) and fast (FF) corners. Skew is the spread of the register arrivals.
The SRAM window is the arrival at the SRAM clock pins less the mean register
arrival. The port budgets of the interface count from the mean register
arrival, so the insertion delay is what the top level must balance against.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 14 22 22

   * - Clock
     - Corner
     - Insertion, max
     - Skew
     - SRAM window
     - Early registers, ahead of the mean
   * - ``clk_dsp``
     - SS
     - 560 ps
     - 90 ps
     - -80 to +40 ps
     - 150 to 350 ps
   * - ``clk_dsp``
     - FF
     - 360 ps
     - 60 ps
     - -50 to +30 ps
     - 90 to 230 ps
   * - ``clk_ring``
     - SS
     - 200 ps
     - 30 ps
     - none
     - none
   * - ``clk_ring``
     - FF
     - 130 ps
     - 20 ps
     - none
     - none

Two registers are clocked early on purpose. ``u_config.start`` and
``u_reset_dsp.reset`` drive the enable of the data path clock gate, whose
clock pin sits high in the tree, a whole subtree ahead of the registers. On
the register tree their paths into the gate's enable and the start clear
would miss by about 350 ps, so the flow hangs them on a clock buffer of
their own, beside the gate and fed from the gate's clock net. They launch
early and capture only short control paths, and they are left out of the
skew figure.

The registers on port paths (the input registers, the DAC registers and the
first stage of the ``clk_dsp`` reset synchronizer) are held within 5% of the
period (47 ps) of their mean at every corner, since the port budgets of
section 11.2 count from the clock arrival at the registers. The chip top
balances its clock against the lane's insertion at these registers, which
the hand-off timing model carries, so from release 1.5 on the mean arrival at
the ``frm_*`` and at the ``dac_*`` port registers is also held like a pin:
within 10 ps of release 1.4's at SS, TT and FF, as measured by the layout
check against the figures of run R20.

The tree builder balances the free register subtree, which holds the port
registers, against the gated data path subtree with a chain of delay buffers
of about 26 ps each, which leaves the port registers tens of ps from where
the top expects them. The flow therefore hangs each port register's leaf
buffer again, on the net of the free tree (a trunk or chain net, never a
net that drives registers) that brings its registers nearest the group's
target, measured on the placement estimate in rounds as the SRAM clock
buffers are. The targets are release 1.4's tree at the same point of the
flow (494.5 ps for the ``dac_*`` and 508.5 ps for the ``frm_*`` registers at
the slow corner).

5.2 Resets
----------

Every flop has a synchronous reset or clear, because no ASAP7 scan flop has
an asynchronous one, except the 27 ``clk_dsp`` flops that the ring half
loads across the crossing (section 5.3). Each reset input passes ``dpc_reset_sync`` (two flops)
in its own domain, and the synchronized reset is ORed into the enable of
every clock gate of that domain, so it reaches every register.

The minimum lengths are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_dsp_n``
     - 4 ``clk_ring`` cycles (32 ns)
     - the synchronizer (2 ``clk_dsp`` cycles), the gate latency
       (1 cycle), one reset cycle of every ``clk_dsp`` register, and the
       ring half seeing dsp_reset (up to 3 ``clk_ring`` cycles), together
       27.8 ns
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (32 ns)
     - the synchronizer (2 cycles), the gate latency (1 cycle) and one
       reset cycle of every ``clk_ring`` register

A ``clk_dsp`` reset alone clears every other ``clk_dsp`` register, the data
path and BIST, and leaves the tables as they are. The crossing's ``clk_dsp`` half then
waits until it has seen the request low, so that no request is served twice. A ``clk_ring`` reset alone clears the ring
node, the status registers and the ring half of the crossing, and the data
path runs on. The outcome at the ports is given in the dpc_lane interface,
section 9.8.

5.3 Crossings
-------------

Signals cross between the domains only through ``dpc_sync`` (two flops) and
the four-phase handshake of the dpc_lane interface, section 6, whose address
and data are held stable while the request is high. The handshake's result
(the rejected flag and the 16-bit fetched value) is loaded only when a
request is served, and the ten BIST pass bits only at the edge that raises
done. No reset clears these 27 flops, so they are stable whenever the ring
half can load them: on the synchronized ack before it raises the next
request, and one cycle after the synchronized done rises.

6 Control
=========

``dpc_config`` holds the ``clk_dsp`` registers of the interface and
delivers them to the data path: run, fir_shift, slope_limit, delay_cycles
(Dc), delay_samples (Ds) and delay_fraction (mu), the tap writes (tap_write,
tap_index, tap_is_q, tap_data) and the table loads (table_write, table_addr,
table_data). In release 1.4 it also holds OUTPUT_CONTROL and delivers
phase_invert to ``dpc_output`` (section 14). Everything but run is static
while the lane runs, because a write to it is rejected while run is 1 or
BIST is busy.

7 Start and fill
================

The data path (``dpc_input``, ``dpc_fir``, the pipeline registers of
``dpc_polar_lane``, ``dpc_unwrap``, ``dpc_delay_line`` and ``dpc_farrow``)
runs on one gated clock, clk_path, with the enable run OR clear. An accepted
write of run = 1 to a stopped lane gives the start pulse, one ``clk_dsp``
cycle that is the last with run at 0, and clear is the ``clk_dsp`` reset OR
the start pulse. Clear returns every register of these
units to its reset value, so after a start the lane behaves exactly as after
a reset (history, pipeline, previous angle and accumulator at zero).

The first symbols enter the input register at the first edge after run is 1.
That input cycle is c = 0. The outputs of input cycle c reach the DAC
registers at edge c + 23, counted from the edge 0 of that cycle. The outputs
of cycles c < Dc + 2 are forced to code 0 on both buses (the fill), because
the delay SRAMs are not cleared and the window of cycle c reaches back to the
word of cycle c - Dc - 2. ``dpc_output`` loads a count of Dc + 25 at the
start edge and forces every DAC load until it has counted down, 23 edges for
the pipeline and Dc + 2 for the fill.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, fixed at RTL freeze so that
utilization is 54%. Utilization is the area of the standard cells (taps
included, fill and decap excluded) and the macros, over the core area less
the 30 x 30 um keep-out. The core area is therefore

  core = (1.15 x cell area of the scan netlist + macro area) / 0.54 + 900 um2,

with width sqrt(1.5 core) and height width / 1.5. The factor 1.15 is the
growth from the scan netlist to the routed layout (clock tree, hold buffers
and repair). The first estimate, made before synthesis at 23 taps, is
derived below. The outline is fixed from the synthesized area at RTL freeze,
and trial synthesis at 15 taps (about 82,000 mapped cells) points to a
larger core than this estimate.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - standard cells
     - 6,600 um2
   * - table SRAMs, 8 x 8.36 x 42.0 um
     - 2,809 um2
   * - delay SRAMs, 2 x 8.36 x 33.6 um
     - 562 um2
   * - cells and macros
     - 9,971 um2
   * - core less keep-out at 54%
     - 18,464 um2
   * - core, keep-out added
     - 19,364 um2
   * - core at 3:2
     - 170.4 x 113.6 um
   * - die, 2.16 um margin (8 rows) on each side
     - 174.7 x 117.9 um

The outline is fixed at RTL freeze from the routed lane of the first full
pass (run R06), whose standard cells and macros took 16,786 um2 after global
routing repair, fill and taps left out. The integrator sees the die, so it
is exactly 3:2 on the placement grid. A core of k pairs of 0.54 um rows with
the 2.16 um margins gives a die height of 4.32 + 0.54k um, and a width of
1.5 times that height is 6.48 + 0.81k um, which is a whole number of 54 nm
sites for any k. At k = 269 the core less the keep-out holds the routed
area of R06 at 54.0%, and the outline is given below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - standard cells, routed (taps included, fill left out)
     - 13,415 um2
   * - macros
     - 3,371 um2
   * - row pairs of the core (k)
     - 269
   * - core
     - 220.050 x 145.260 um
   * - core less keep-out
     - 31,064 um2
   * - die (3:2)
     - 224.370 x 149.580 um
   * - die area (``die_area_um2``)
     - 33,561 um2

The
keep-out is the north-east 30 x 30 um of the core, and its routing blockages reach the die
edge. Sign-off's own ``utilisation_pct`` counts the keep-out as core and read
52.8% on the routed frozen outline (run R07), where the project's layout
check read 54.3%, so the project's check gives the figure that is judged. The keep-out has placement and routing
blockages on M1 to M9, and the grid is cut around it.

8.2 Regions
-----------

The data flows west to east, and the regions follow it. They are listed
below with the widths of the frozen 3:2 outline.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Place
     - Contents
   * - FIR
     - west, 72.6 um (0.33 of the core width), full height
     - input registers at the west pins, symbol history, tap bank and adder
       trees, with the control logic at its east edge under the ring pins
   * - polar
     - centre, two columns of 48.4 um
     - one table SRAM pair in each half column, two pairs flush with the
       south edge and two with the north edge, and the polar logic
   * - delay, Farrow and outputs
     - east, 50.5 um
     - the delay SRAM pair centred on the VDD bump at (175, 75), Farrow,
       unwrap, balance registers and the 128 DAC registers at the east pins,
       ``dac_amp`` on the lower half and ``dac_phase`` on the upper

Each polar lane's table address register, table read register and CORDIC
stages should sit beside its table, because each of the eight reads must
reach its register in one cycle with its wire and the address and read data
nets should not cross the FIR. The flow can fence each lane pair's logic
into its half column during global placement (``POLAR_FENCES``). A cell
belongs to a lane when every register, macro pin and port in its fan-out is
that lane's, since synthesis is flat and only registers keep the lane's
name. A column is as wide as its pair's logic needs at the core's average
logic density (48% of the white space before growth), and a half column
holds 1,261 um2 of logic of 1,076 registers and about 8,000 other cells. The
fences kept each lane beside its table in run R08, but left no room beside
the tables to legalize the clock tree's hold buffers, and cost the CORDIC
paths about 100 ps at every legalization. They are therefore off, and the
polar logic is placed freely.

The delay SRAMs draw the most current of the macros (5.9 mW each at
1.0625 GHz), so the pair is centred on a VDD bump. In the first full passes
it sat in the south-east corner, whose nearest bump is VSS at (175, 25), and
the static drop there was the worst of the lane.

A channel is two halos wide, and a halo is deep enough to give each live pin
of the edge 1.2 um2 of floor (its register and about five hold buffers at
half density), with a minimum of 4 um. A table SRAM has 75 live pins on its
42 um edge, which needs 2.1 um, so its halo is 4 um and a pair spans
2 x 8.36 + 8 = 24.7 um. A delay SRAM has 146 live pins (the write mask is
tied) on 33.6 um, which needs 5.2 um, so the delay pair spans
2 x 8.36 + 10.4 = 27.1 um. The east edge takes the 128 DAC pins over the
113 um below the keep-out. Macros, pins and regions are placed by script
with objects found by query, and the macro halos, channel widths and column
widths are set from the pin density of each macro edge and the logic area.
From release 1.5 on, every signal pin stands at its location in release
1.4's abstract (``runs/r20_abstract_pins.txt``): the pin placer chose
other tracks within the same windows for the new netlist (run R23: 127 of
200 pins moved), and the eight copies drop into the top only with the
abstract unchanged.

9 Clock distribution
====================

The ``clk_dsp`` tree is rooted at its pin on the north edge next to the
keep-out. Its farthest sink is the south-west corner of the FIR, up to
255 um away (Manhattan). The SRAM clock pins hang on the register tree, not
on a separate macro tree, so that the table read and its register see the
same insertion delay. The ``clk_ring`` tree serves only the control strip.

The tree draws its power mostly in its own buffers, so from release 1.5 on it
is built with fewer and smaller ones. Registers are clustered up to 24 to a
leaf buffer within 60 um, leaf buffers are BUFx4 or BUFx8, the root, trunk
and balance chain use BUFx12, and the builder places no dummy loads to even
out branch loads. At the tree stage this takes the tree from 2,541 cells
(465.7 um2) to 589 (112.2 um2) and halves its power for the same worst
clock slew at the registers, about 66 ps at the slow corner on the
placement estimate (run R21, section 2, with 30 to a leaf; R23's worst
leaf of 30 read 58.6 ps at TT after routing, over the lane's 55 ps).

The builder balances a clock gate's clock pin as if it were a register, so
each gated branch arrives a gate and a subtree after the mean. After the
builder, the tree stage therefore:

- gives the data path clock gate a clock net of its own, driven from its
  leaf's input net, so that only the gate and the buffer of its two enable
  registers hang on it;
- gives the configuration gates, the MBIST gate and the tap bank's gates
  one buffer a unit, and hangs each such buffer on the free tree net that
  brings the unit's registers nearest the mean of the data path gate's
  registers. Hanging each gate by itself loaded the balance chain with
  about 45 gate wires and made the branches behind it up to 80 ps later;
- hangs the SRAM clock buffers and the ``frm_*`` and ``dac_*`` port
  register leaves by measurement, as before, and settles the choices with
  every sink measured where it hangs;
- moves each leaf buffer that drives registers only to the centre of its
  registers: every ``clk_ring`` leaf, and every ``clk_dsp`` leaf that
  stands more than 10 um from that centre. The builder draws the ring's
  tree and the free ``clk_dsp`` tree of the control registers as H-trees,
  whose last buffers stand at the branch points (R23: ring leaves 20 to
  30 um from their registers; R26: a free tree leaf 35 um from the centre
  of its 16 registers, 58.4 ps of clock slew at TT after routing). The
  clustered trees behind the clock gates put their leaves within a few um
  of that centre. The leaves are moved before the hang, which measures
  them where they then stand;
- sizes up, after the hang, each leaf buffer that drives registers only
  and whose worst register clock slew exceeds 58 ps at SS on the
  placement estimate, one tree buffer size at a time: the hang may put a
  port register leaf on a net driven from far away (R27: 173 um, 57.8 ps
  at TT after routing at the ``frm_*`` data registers).

10 Power grid
=============

10.1 Bumps and feed points
--------------------------

VDD and VSS bumps lie on a 50 um grid aligned to the die's south-west
corner, with centres at (25 + 50i, 25 + 50j) um in die coordinates and VDD
where i + j is even. The frozen outline holds the twelve bumps listed below,
and none lies in the keep-out. A bump inside the keep-out would belong to
the PLL and is never a feed point.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Rail
     - Bump centres (um)
     - Count
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75), (25, 125), (125, 125)
     - 6
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75), (75, 125), (175, 125)
     - 6

Sign-off is given each bump as a feed point on the M9 straps under a 16 um
square at its centre, and never all the block's straps.

10.2 Layers
-----------

The grid has M1 and M2 rails on every row, M5, M6 and M7 straps, and an M8
and M9 mesh that carries power only and is fed at the bumps. M8 and M9 must
each give at least 30% of the layer to each rail, because at 20% the upper
mesh alone drops 3.1%. Their straps are 2 um wide, the widest the layers
allow, with the 1 um spacing that the kit's LEF asks of long wide wires. The
core grid is given below (widths and pitches in um, one pitch holding one
VDD and one VSS strap).

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch
     - Share of the layer per rail
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.120
     - 5.40
     - 2.2%
   * - M6
     - 0.288
     - 5.40
     - 5.3%
   * - M7
     - 0.544
     - 10.80
     - 5.0%
   * - M8
     - 2.000
     - 6.00
     - 33%
   * - M9
     - 2.000
     - 6.00
     - 33%

The SRAM supply pins are M4 stripes across each macro, VDD and VSS
alternating every 0.384 um. Over a macro the core grid's M5 straps reach
only one or two stripes of each rail, so every SRAM has a grid of its own,
given below, with a via at every crossing and joined to the core grid's M8.
The M5 straps stand at least 1 um from either vertical edge, so the pin
edge stays free in both orientations, and M6 runs at four times the pin
pitch to leave tracks for signals that cross the macro.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch
     - Straps over one macro
   * - M5
     - 0.120
     - 0.768
     - 8 of each rail
   * - M6
     - 0.288
     - 3.072
     - 11 (delay) or 14 (table) of each rail
   * - M7
     - 0.544
     - 2.176
     - 3 or 4 of each rail

The M5 to M7 strap pitch over the FIR is set from the power map, as switched
capacitance per unit area from the workload's activity, and those straps are
kept as sparse as the drop allows so that the adder trees can still route.
Signal routing uses M1 to M7 only.

10.3 IR limit
-------------

The requirement is a static drop of at most 3% per rail at 1.25 times the
peak-workload power. Static drop is linear in current, so the limit at the
measured workload power is 3% / 1.25 = 2.4%, which is the sign-off limit.
The lane is one level, so the whole limit belongs to its grid. The power is
taken over the sustained part of the workload only, from the time that the
testbench prints as ``FIGURE sustained_start_ns``.

The IR analysis uses the power of sign-off's power analysis at the typical
corner, with the SRAMs as their Liberty gives them and nothing added. The
kit's SRAM Liberty charges 1.345 pJ on every edge of each clock pin, and the
SRAM clocks are never gated, so at 1.0625 GHz a 256x32 draws about 3.0 mW
and a 128x64 (two clock pins) about 5.9 mW, leakage and pins included. That
covers the estimates below (3 and 4 mW), so adding them as well would count
each SRAM twice, as the first full passes did (67.7 of their 137.1 mW were
SRAM power).

The first estimate is given below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Estimate
   * - logic, peak workload, typical corner
     - 30 mW
   * - SRAMs (8 x 3 mW, 2 x 4 mW)
     - 32 mW
   * - total, average density
     - 62 mW, 3.2 W/mm2
   * - rail current at 1.25 times peak, 0.7 V
     - 111 mA
   * - current on each VDD bump (resistive sheet)
     - 26 to 43 mA

The plan named the north-west corner, under the FIR and the control strip,
as the critical point. On the routed lane the worst drop lies on the east
side instead: run R09 read 1.97% on VDD at an output buffer on the east
edge (222.0, 44.6 um) and 2.06% on VSS beside the delay SRAM pair
(190.1, 90.2 um), at 105.6 mW, because the SRAMs' current enters the grid at
their own pins.

10.4 Power by unit and density
------------------------------

The lane drew 105.6 mW in run R10, from sign-off's power analysis at the
typical corner over the sustained part of the workload (random PAM4 through
the longest-reach tap set). Only registers, clock gates and macros keep the
name of their RTL instance after flat synthesis, so every other cell is
given to the units of the registers, macro pins and ports in its fan-out,
and a cell that reaches several units is listed as shared. The clock tree is
every cell that drives a clock net. Each cell's power is placed at its
location in the final database, and each SRAM's power is spread over its
macro. The power map is read as switched capacitance per unit area, after
The Fast Optimal Voltage Partitioning Algorithm For Peak Power Density
Minimization (sections I and II), here (internal + switching power) /
(V^2 f). The map with the bumps, straps and macros is
``runs/r10_power_map.png``.

The peak lies over the delay SRAM pair (17,265 mW/mm2 at (176.7, 65.1) um),
10 um from its VDD bump and 40 um from the nearest VSS bump, where the
sign-off reads its worst VSS drop. The standard cells peak at 4,927 mW/mm2
at the east edge (217.2, 55.4 um), in the Farrow and DAC registers and the
clock leaves, about 50 um from a bump of either rail and beside the worst
VDD point. Every bin outside the keep-out lies under M8 and M9 straps of both
rails, so the peaks differ only in their distance to the bumps.

.. Generated by scripts/power_map.py from the sign-off power analysis of run R10; do not edit.

The power of run R10 by unit is given below (mW).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - FIR
     - 28,324
     - 11.358
     - 7.765
     - 0.016
     - 19.139
     - 18.1
   * - polar
     - 34,830
     - 14.421
     - 7.634
     - 0.058
     - 22.113
     - 20.9
   * - unwrap
     - 3,773
     - 1.613
     - 0.771
     - 0.012
     - 2.397
     - 2.3
   * - delay and Farrow
     - 16,075
     - 7.090
     - 3.221
     - 0.017
     - 10.328
     - 9.8
   * - output
     - 1,191
     - 0.419
     - 0.241
     - 0.001
     - 0.661
     - 0.6
   * - control
     - 3,279
     - 0.182
     - 0.055
     - 0.005
     - 0.242
     - 0.2
   * - SRAMs
     - 10
     - 34.304
     - 0.149
     - 1.289
     - 35.742
     - 33.9
   * - clock tree
     - 2,603
     - 9.371
     - 5.555
     - 0.008
     - 14.934
     - 14.1
   * - shared
     - 350
     - 0.001
     - 0.001
     - 0.001
     - 0.002
     - 0.0
   * - fill, decap and taps
     - 129,535
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 219,970
     - 78.758
     - 25.393
     - 1.406
     - 105.557
     - 100.0

The switched capacitance of run R10 by unit is given below, as (internal + switching) / (V^2 f) at 0.7 V and 1.0625 GHz over the area of the unit's powered cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 20 24

   * - Unit
     - Cell area (um2)
     - C (pF)
     - C per area (fF/um2)
   * - FIR
     - 4,172
     - 36.73
     - 8.80
   * - polar
     - 4,937
     - 42.36
     - 8.58
   * - unwrap
     - 547
     - 4.58
     - 8.38
   * - delay and Farrow
     - 2,436
     - 19.80
     - 8.13
   * - output
     - 126
     - 1.27
     - 10.03
   * - control
     - 555
     - 0.46
     - 0.82
   * - SRAMs
     - 3,371
     - 66.18
     - 19.63
   * - clock tree
     - 485
     - 28.67
     - 59.14
   * - shared
     - 35
     - 0.00
     - 0.07

The density of run R10 by region is given below. A peak is that of one bin, and the bins (9.69 to 10.38 x 9.68 um) tile each region. The SRAM power is spread over the macro, the keep-out is left out of the area, and the standard-cell peaks divide the cells' power by the bin area outside the macros.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 8 9 9 9 8 8 9

   * - Region
     - x (um)
     - Area (um2)
     - Power (mW)
     - Average (mW/mm2)
     - Peak (mW/mm2)
     - Peak, cells (mW/mm2)
     - Average C (fF/um2)
     - Peak C (fF/um2)
     - Peak C, cells (fF/um2)
   * - FIR
     - 2.16 to 74.79
     - 10,550
     - 21.87
     - 2,073
     - 4,209
     - 4,209
     - 3.98
     - 8.08
     - 8.08
   * - polar, west column
     - 74.79 to 123.23
     - 7,036
     - 27.32
     - 3,883
     - 7,499
     - 4,478
     - 7.31
     - 13.86
     - 8.59
   * - polar, east column
     - 123.23 to 171.67
     - 7,036
     - 27.32
     - 3,882
     - 7,682
     - 4,377
     - 7.31
     - 14.20
     - 8.40
   * - delay, Farrow and outputs
     - 171.67 to 222.21
     - 6,442
     - 29.05
     - 4,510
     - 17,265
     - 4,927
     - 8.58
     - 32.43
     - 9.45
   * - lane
     - 2.16 to 222.21
     - 31,064
     - 105.56
     - 3,398
     - 17,265
     - 4,927
     - 6.44
     - 32.43
     - 9.45

The peak bins of run R10 are given below, with the two units that draw most in the bin (mW) and the nearest bump of each rail, centre to centre.

.. list-table::
   :header-rows: 1
   :widths: 16 7 10 8 12 21 13 13

   * - Region
     - Peak of
     - Density (mW/mm2)
     - C (fF/um2)
     - Bin centre (um)
     - Largest units (mW)
     - Nearest VDD bump
     - Nearest VSS bump
   * - FIR
     - all
     - 4,209
     - 8.08
     - (38.5, 74.8)
     - FIR 0.336, clock tree 0.087
     - (75, 75) at 37 um
     - (25, 75) at 13 um
   * - polar, west column
     - all
     - 7,499
     - 13.86
     - (89.3, 132.9)
     - SRAMs 0.619, clock tree 0.067
     - (125, 125) at 37 um
     - (75, 125) at 16 um
   * - polar, west column
     - cells
     - 4,478
     - 8.59
     - (79.6, 103.8)
     - FIR 0.299, clock tree 0.121
     - (75, 75) at 29 um
     - (75, 125) at 22 um
   * - polar, east column
     - all
     - 7,682
     - 14.20
     - (157.1, 113.5)
     - SRAMs 0.623, clock tree 0.064
     - (125, 125) at 34 um
     - (175, 125) at 21 um
   * - polar, east column
     - cells
     - 4,377
     - 8.40
     - (147.4, 103.8)
     - polar 0.238, clock tree 0.142
     - (125, 125) at 31 um
     - (175, 125) at 35 um
   * - delay, Farrow and outputs
     - all
     - 17,265
     - 32.43
     - (176.7, 65.1)
     - SRAMs 1.690
     - (175, 75) at 10 um
     - (175, 25) at 40 um
   * - delay, Farrow and outputs
     - cells
     - 4,927
     - 9.45
     - (217.2, 55.4)
     - delay and Farrow 0.217, output 0.141
     - (175, 75) at 46 um
     - (175, 25) at 52 um

11 Timing
=========

11.1 Corners and margins
------------------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF, both with 5% OCV on
cells and nets, 28 ps of setup and 8 ps of hold uncertainty. Of the 941 ps
period, 913 ps remain after the uncertainty, and about 850 ps once the OCV
derate of the clock paths and the logic is taken, for clock-to-output,
logic, wire and setup.

The lane keeps at least 6 ps of hold slack at FF in its own sign-off, in
both modes, on top of the 8 ps uncertainty. Eight copies are placed
unchanged in the top, and flat timing of a top on this kit can read hold
inside a block 4 to 6 ps worse than the block's own sign-off (different
clock-pin drive and loads, and a SPEF read per copy). The integration trial
times the eight copies flat to show the margin covers it.

The flow repairs timing on estimates, which differ from the extracted
timing by endpoint class: the registers after the ``clk_dsp`` input ports,
the other ungated ``clk_dsp`` sinks, the registers of each unit behind the
data path clock gate, and ``clk_ring``. From release 1.5 on, setup repair,
power recovery and hold repair all run at global route, in that order, to
one setup floor: the setup target of +18 ps plus the class's guard band,
the worst amount by which global route read an endpoint's setup better than
the routed and extracted lane did. The floor goes in as setup uncertainty
on each class's clock pins, and is taken off the max-delay bounds of
section 11.4 as well, which carry no clock uncertainty. Hold repair, the
last of them, keeps every path above that floor and repairs each endpoint
to the 6 ps margin plus its hold margin: the 90th percentile, plus 2 ps, of
the amounts by which global route read hold better than extraction in its
class, and a register's own worst amount plus 2 ps where that is larger.
Scan-in pins and the other (data) pins are measured and repaired apart,
since a scan-in path is the chain's short wire from the previous flop and
its gaps are smaller. A register's own margin only ever raises its
class's, since a register can change class when the stitch changes. The margins come from the routed runs R22 to R25,
the largest for each class and register, and the port class's scan-in
margin from R27 (41 ps), and the guard bands from
R24 and R25 (FIR 32 ps, the crossing bounds 26 ps, 10 ps for the classes
that read extraction better); both are listed with the settings of the
flow. The crossing bounds carry no clock uncertainty, so their band is
taken off each bound, like the floor.
After the hold repair the lane is routed globally again in full, and setup
is touched up to the floor by threshold swaps; endpoints that this route
reads under their hold margin are repaired once more, with the same
margins and floor, and only their nets are routed again. Since that
legalization and route can read paths slower again, setup is touched up
by threshold swaps once more at the end. A threshold swap keeps the cell's
footprint and pins, so no cell moves and no net is routed again. No other
resize follows, and the routed lane passes the timing ECO unchanged only
with extracted hold of 6 ps or more and no slew or load miss.

No step after a hold repair undoes it. Each legalization after a hold
repair, at global route and in the ECO, moves only the new cells and those
that a repair resized, with every other cell locked. Each threshold swap or
resize after one (both touch-ups, and the ECO's setup repair) leaves as it
is every cell with a pin whose hold slack lies under the repair's margin
plus 10 ps, read with the same hold margins as the repair, and every hold
cell. Hold is repaired with the RVT delay cells HB1xp67 to HB4xp67, which
are kept off elsewhere; the repair takes its buffer from the least leaky
threshold voltage only, and with these free it takes HB4xp67. Its delay
is too long where a path has little setup slack to spare, so each repair
runs once more with the delay cells barred, and takes BUFx2 for what the
first run left. The hold
cells are counted in the lane before and after each repair, since the
repair's own message counts only the buffers since its last undo. Where the ECO does repair, its router works without the clock tree's
non-default rule, which is put back on the nets afterwards: with the rule,
the router marks the tree's vias at the cells' pins, which stand at the
default spacing from the rails, and can't clear them (design review,
RV-17).

11.2 Port windows
-----------------

The windows at the ``clk_dsp`` ports follow from the period, the setup
uncertainty and the external budgets, as given below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Window
     - Derivation
   * - ``frm_*`` pin to input register
     - 538 ps
     - 941 - 375 - 28
   * - DAC register to ``dac_*`` pin
     - 443 ps
     - 941 - 470 - 28
   * - ``ring_*`` pins
     - 3,972 ps
     - 8,000 - 4,000 - 28

11.3 Internal budgets
---------------------

The table read takes 240 ps (derated) of the cycle, which leaves under
600 ps for the address register, the wire and the setup of the read
register. The read and address registers are therefore placed at the macro
pins. The accumulator loop computes A + p[7] with each of the three offsets in
parallel and selects one by two 12-bit compares of A against the thresholds
registered at edge 19, about 400 ps at SS.

11.4 Exceptions
---------------

The timing exceptions are listed below, each with its reason. They are the
same in both modes, except the configuration paths, which only the
functional mode has, because a shift at 10 ns needs no exception.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Paths
     - Bound
     - Reason
   * - ``clk_ring`` to ``clk_dsp`` and back
     - ``set_max_delay`` 941 ps, hold false
     - The handshake holds address and data stable until the synchronized
       ack returns. The result words and the BIST pass bits change only
       when a request is served and when done rises, a ``clk_dsp`` reset
       clearing neither, and each is loaded only after its synchronized
       qualifier (section 5.3). A crossing therefore needs a bound and not a
       setup check.
   * - ``rst_dsp_n``
     - ``set_max_delay`` 941 ps, hold false
     - The input feeds only the first stage of its synchronizer.
   * - ``rst_ring_n``
     - ``set_max_delay`` 8 ns, hold false
     - The input feeds only the first stage of its synchronizer.
   * - Configuration registers (FIR shift, slope limit, delay settings,
       taps) to the D pins of the registers on ``clk_path``
     - ``set_multicycle_path`` 2, hold at the launch edge
     - These registers are written only while ``clk_path`` is stopped and
       never in the cycle before a start pulse, so a changed value is not
       captured at the next edge. An assertion in the configuration unit
       fails every simulation in which such a write meets run or start.

The SRAM arcs are derated by 10% in place of the 5% OCV, because their views
are typical only.

12 Test
=======

Every flop is a scan flop. There are eight chains, listed below, so no chain
mixes clocks and no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk_dsp``
     - every ``clk_dsp`` flop, balanced in length
   * - 7
     - ``clk_ring``
     - every ``clk_ring`` flop

No chain ends on the first stage of a synchronizer. The flow replaces each
flop by its ASAP7 SDFH or SDFL twin at the floorplan stage. The twins have
only a QN output, so a flop that drove Q gets an inverter at D. Scan shift runs at
100 MHz with ``scan_en`` at 1, and ``scan_out`` is tied 0 in the RTL until
the flow stitches the chains.

Clock gates are ICG cells behind ``dpc_clock_gate``, with the test enable on
``scan_en``. The gates enable the static registers (taps, configuration) on
their writes, the data path on run OR clear, and BIST on its start and busy
state. The DAC registers and the SRAM clocks are never gated.

13 Verification plan
====================

13.1 Testbench
--------------

The self-checking testbench (``tb/dpc_lane_tb.sv``) drives the ports, loads
the lane over the ring and checks both DAC buses bit for bit at edge 23
against the reference model (``model/lane.py``). The data-path runs read their
configuration, symbol stream and expected outputs from ``tests/cases/``,
which ``scripts/make_cases.py`` generates from the model. The runs are
selected by ``+test=`` and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - the sustained run, 3,000 cycles of random PAM4 through the
       longest-reach tap set with the tables loaded (L = 192, Dc = 40,
       Ds = 3, mu = 100), printing ``FIGURE sustained_start_ns`` and
       ``FIGURE samples_per_cycle``
   * - ``latency``
     - latency from the input register to the DAC registers with Dc, Ds
       and mu at zero, printing ``FIGURE latency_cycles``
   * - ``ring``
     - frames through the ring, hop count and done bit, broadcast, status
       reads, split reads through FETCH_DATA, overrun and spacing
   * - ``bist``
     - BIST on a stopped lane, done and pass per macro, the rejection of a
       BIST start while running and of run while BIST is busy
   * - ``bist_fault``
     - two BISTs in a row with stuck-at faults set in the SRAM models by
       ``+sram_fault`` (table SRAM 5, word 151, bit 17 at 0, and delay SRAM 1,
       word 85, bit 40 at 1), each failing exactly those two macros in
       BIST_PASS (``+bist_pass=1DF``) and passing the other eight
   * - ``stop_start``
     - stop in mid-traffic with code 0 on both buses, restart with a
       cleared data path and the fill
   * - ``gaps``
     - ``frm_valid`` gaps of one cycle and of three or more cycles
   * - ``phase_edges``
     - phase held near 0 and near 4095 with small alternating steps, no turn
       jump within a cycle
   * - ``cell_edges``
     - polar samples placed on table cell edges
   * - ``delays``
     - Dc, Ds and mu across their ranges
   * - ``saturation``
     - FIR sums beyond 16 bits at every shift, and Farrow saturation
   * - ``resets``
     - each reset alone and both together at the minimum length, in
       mid-traffic and in each cycle of a transfer, from random and all-ones
       states with run at 1, and an access in the first cycle after each
       reset

13.2 Unit benches
-----------------

Each unit is also checked on its own under Verilator against the reference
model. The benches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bench
     - Covers
   * - ``tests/unit/fir/run_fir.py``
     - input register, tap bank and FIR, bit for bit at 15, 23 and 31 taps
   * - ``tests/unit/polar/run_polar.py``
     - fold, table read, CORDIC and angle of ``dpc_polar_lane``
   * - ``tests/unit/unwrap/run_unwrap.py``
     - ``dpc_unwrap`` and ``dpc_output`` with the fill count
   * - ``tests/unit/delay/run_delay.py``
     - delay line, window select and Farrow
   * - ``tests/unit/control/run.sh``
     - two lanes of the control strip (ring node, handshake, configuration,
       BIST): hop count and done bit, split reads, taps and table, overrun,
       rejections, partial frames, a ring reset in mid-frame, a
       ``clk_dsp`` reset in each cycle of a transfer, ring reset sweeps,
       access after each reset, BIST and a stuck bit

13.3 Model tests
----------------

The reference model is the Python package ``model``, run with
``python3 -m pytest model/tests``. Its tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - Covers
   * - ``model/tests/test_fir.py``
     - Gray decode, rounding and saturation of the shift, the triple and
       sum widths, the FIR against a plain convolution, the zero history
       after reset and the longest-reach set
   * - ``model/tests/test_polar.py``
     - table format, every address reached, the fold of -32768, zero input,
       no data-path wrap, every cell above magnitude 4096 swept in all
       eight octants against the bound of 2 units (DR-6), and a corrupted
       entry caught by the sweep
   * - ``model/tests/test_unwrap.py``
     - one fold per cycle near both range edges (DR-7), the prefix-sum span
       below one turn for every slope limit, clear to the reset state
   * - ``model/tests/test_lane.py``
     - idle input resting at code 0, the fill, and the lane as the
       composition of its units
   * - ``model/tests/test_delay.py``
     - rounding of the 8-bit code, exactness at mu = 0, the 6 LSB error
       against the Lagrange value, ramps and parabolas, saturation, the
       register widths and whole-cycle and whole-sample delays

14 Phase drive inversion
========================

Release 1.4 made this change as an ECO on release 1.3's final database, as
sections 14.3 to 14.5 describe. From release 1.5 on the change is part of the
lane: the ECO's RTL patch is applied to the RTL and its test patch to the
bench, model, case generator and cases, and ``make signoff`` builds the lane
from the RTL alone. The ECO's scripts and patches stay in the tree in
``eco/phase_invert``, outside the build and CI: its make targets and its
sign-off configuration stand only at commit 1f6e9ab, where the scripts run
and from which release 1.4 is rebuilt (README). Section 14.3 keeps the
method, the held wires of step 5 among it, for the next ECO.

14.1 Function
-------------

On some lanes of the chip the phase modulator is driven through an inverting
driver. For these lanes release 1.4 adds the ``clk_dsp`` register
OUTPUT_CONTROL (0x0006, bit 0 phase_invert, reset value 0) to the lane of
release 1.3, by the phase drive inversion ECO. Release 1.3 does not have the
register.

With phase_invert at 1, each phase code c leaves on ``dac_phase`` as
255 - c, in every byte and every cycle that is not forced. This is the ones'
complement of the 8-bit code, the code mirrored about mid-scale. It differs
from the negated code by one code (2^-7 turn), a constant phase offset of no
optical consequence. The amplitude codes, the latency of 23 cycles, the
throughput and the ports are unchanged, and with phase_invert at 0 the lane
is exactly release 1.3.

The forcing of section 3.7 is unchanged, so both buses carry code 0 while
run is 0 (which covers BIST), during a ``clk_dsp`` reset and during the
fill, whatever phase_invert holds. A lane that runs with ``frm_valid`` low
from its start keeps its phase codes at 0, so with phase_invert at 1 it
drives 255 in every phase byte once the fill has ended.

The register is written, fetched and rejected like the other configuration
registers. Its map, reset and rejection are given in the dpc_lane
interface, sections 5.3 and 6.2.

14.2 Logic
----------

The RTL change touches ``dpc_config`` and ``dpc_output`` and joins them by
one net in ``dpc_lane``. The additions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Addition
   * - ``dpc_config``
     - decode of address 0x0006 (select_output_control)
   * - ``dpc_config``
     - clock gate ``u_gate_output_control``, enabled by the ``clk_dsp``
       reset or an accepted write of 0x0006, test enable on ``scan_en``
   * - ``dpc_config``
     - flop phase_invert on that gated clock, synchronous reset to 0,
       loaded from bit 0 of the request data, and the output port
       phase_invert
   * - ``dpc_config``
     - fetch of 0x0006, phase_invert in bit 0 and 0 in bits 15:1
   * - ``dpc_config``
     - 0x0006 added to the addresses whose writes are rejected unless the
       lane is stopped and idle
   * - ``dpc_lane``
     - net phase_invert from ``u_config`` to ``u_output``
   * - ``dpc_output``
     - input phase_invert and the XOR of the 64 phase bits with it
       (phase_drive) ahead of the forcing

The flop and its gate follow the other configuration registers, so the
synchronized ``clk_dsp`` reset clears the flop, an accepted write loads it
and a ``clk_ring`` reset does not reach it. Like every flop of the lane it
is a scan flop, and it lies in a ``clk_dsp`` chain (section 12).

A write of 0x0006 is rejected while run, the start pulse, BIST busy or the
BIST start pulse is 1, the same test that guards FIR_SHIFT, SLOPE_LIMIT,
the delay settings, the table registers and the taps. The bit therefore
changes only while the DAC registers are forced.

In ``dpc_output`` the XOR lies ahead of the multiplexer that forces code 0,
so a forced cycle still loads code 0 on both buses. It adds no register, so
the latency stays 23 cycles, and the fill counter and the amplitude path are
unchanged.

14.3 ECO method
---------------

Release 1.3's RTL, bench, model, cases, constraints and flow stay as they
are, so ``make`` still rebuilds its final database. The change is held in
``eco/phase_invert``: a patch of the RTL, a patch of the bench, model and
cases, and the ECO script. ``make phase-invert-src`` applies both patches to
a copy under ``build/phase_invert/src``, ``make phase-invert-synth``
synthesizes the patched RTL with the release's synthesis settings (the
reference netlist for equivalence), and ``make phase-invert`` runs the ECO
script on release 1.3's final database. Each step writes a database, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Action
   * - 1 Cones
     - The scan flop ``u_config.phase_invert`` (the patched netlist's
       name) and its clock gate, on the clock net of the nearest
       configuration gate, which is on the ungated branch of ``clk_dsp``.
       Thirteen gates build the load value, the decode of 0x0006, the
       served write, the idle test, the gate enable, the rejected flag and
       the read-back from the QN outputs of the release's registers.
       ``u_handshake.result_rejected`` and
       ``u_handshake.result_fetch_value[0]`` keep their cones and gain an
       OR term that is 0 in reset. One XOR goes on the phase input of each
       of the 64 DAC phase forcing gates, the input whose net is not the
       one that all 64 share. The XOR is XOR2x2, whose pins are all on M1:
       the M2 pins of XOR2x1 lay under held clock wires in the trial
       (run R18). No release cell is removed.
   * - 2 Placement
     - Each XOR beside its forcing gate, the clock gate beside the
       configuration gate whose clock it shares, and every other new cell
       at the mean of the cells on its small nets. An inverter at the
       register, a trunk buffer among the DAC registers and four branch
       buffers of 16 XOR gates each carry phase_invert east. Fill is taken
       out, and every release cell is locked while the new cells are
       legalized with one site of padding on each side. A new cell that
       lands under a clock wire on M2 that the route will hold gets locked
       fillers on its sites and is legalized again, for at most ten
       rounds, since the router can move neither the held wire nor the
       cell's pins (run R19: an XOR under a clock leaf left a short at its
       input, and one that abutted a DAC register left an end-of-line
       keep-out with the register's clock via).
   * - 3 Scan
     - The flop joins a shortest ``clk_dsp`` chain (1,505 flops) between
       the two neighbours that lengthen it least, so the chains stay
       within one flop of each other.
   * - 4 Global route
     - The edits run inside one incremental global route, so that the
       router sees every net that they change. Slew and capacitance are
       repaired on new nets and cells only (release cells and nets are
       don't-touch). Setup and hold are judged after extraction, because
       global-route estimates put the gated clocks up to 37 ps away from
       extraction (R16 record).
   * - 5 Route
     - Every net that meets no new cell is held: its wire is set aside and
       its shapes stand in as special wires (at the non-default rule's
       width on clock nets). Only the ECO's nets are routed, together with
       held signal nets that cross a new cell on M2 or M3, which would
       block its pins. Clock nets stay held, so the DAC clock leaves keep
       their wires, and the step fails if a held clock wire comes within
       M2 spacing of a new cell's M2 shape, since the router checks
       neither fixed shape. The route fails on any router marker, and the
       held nets get their wires back. The held shapes are special wires
       of shape type STRIPE, which the router reads as the rectangles
       themselves. It reads a rectangle of shape type NONE as a path with
       ends extended by half its width, so in runs R18 and R19 it routed
       against held line ends 9 nm longer than the layout's and left
       corner spacing errors that it did not report (run R20). Each pass
       ends with the router's checker on the pass's DEF, in a session of
       its own where every net is an ordinary routed net, over the pass's
       nets' area at two tile grids. Markers that name none of the step's
       routed nets lie among unchanged wires, which release 1.3's sign-off
       found clean (the checker marks such places in release 1.3's own DEF
       too, mostly at its tile edges), and are left out. The nets of the
       other markers, held clock nets excepted, are routed in a further
       pass from the pass's DEF with everything else held; a marker on
       held clock or supply nets alone fails the step, and a further pass
       that leaves router markers is dropped for the pass before it. With
       held shapes of type NONE each pass left fewer markers but never
       none (run R19: 55, 38 and 35 sets of nets). With STRIPE, in the R20
       trial, the first pass of step 5 left none, and the first pass of
       step 7 left one corner spacing marker between a held net and a
       released one, which its second pass cleared. After three passes the step goes
       on, names the markers left in its log, and leaves them to the
       sign-off's routing and drc checks.
       A session of its own then places fill on the last pass's DEF and
       extracts the routed database. Each session reads DEF, because the
       router stops with a segmentation fault in writing its access points
       to a database that was routed before.
   * - 6 Hold
     - On the extracted wires, delay cells go on the ECO's own nets where
       a new path has less than 20 ps of hold (``PI_HOLD_MARGIN``); the
       release's cells and nets are don't-touch, and a release cell that
       loads a new net must keep its master. The delay cells are legalized
       as in step 2.
   * - 7 Route
     - The delay cells' nets are routed as in step 5.
   * - 8 Final
     - The final database, netlist, SPEF and GDS, and the extracted timing
       of every new cell's paths.

14.4 Size and goals
-------------------

The patched synthesis has 89,278 cells against the release's 89,246,
because synthesis folds the XOR into the forcing and shares the decode. The
ECO adds its cells to the routed release instead, and removes, resizes and
moves none, so its size is derived from the script and bounded as given
below. The figures are those of the trials on release 1.3's database (runs
R18, R19 and R20), and the bounds are the ECO sign-off's goals. The bound on
rerouted nets was 400 after R18 and became 500 after R19, before any
release run, because the route's further passes reroute the nets of the
checker's markers (section 14.3, step 5).
Raising a bound after a trial lets the goal follow the result instead of
bounding it (design review, RV-11). A later ECO therefore sets its goals
once, from a trial of the method it releases with, and only tightens them
afterwards.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 10 10 10

   * - Figure
     - Derivation
     - R18
     - R19
     - R20
     - Goal
   * - cells_added
     - 64 XOR gates, the flop, its clock gate, 14 gates of load, decode,
       strobe, enable, rejected flag, read-back and the driving inverter,
       4 branch buffers and the trunk buffer (85), and up to 10 delay
       cells of the hold step (9 in R19, 8 in R20)
     - 93
     - 94
     - 93
     - at most 95
   * - cells_removed, cells_resized, cells_moved
     - release cells are don't-touch and locked
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 172 nets that meet the cones' and buffers' cells, about 200 held
       signal nets that cross a new cell (194 in R18, 205 in R19 and
       R20), the held nets that the route's further passes release (77 in
       R19's first route step, none in R20's), and the delay cells' nets with the held nets
       that cross them
     - 370
     - 471
     - 386
     - at most 500

14.5 Timing of the change
-------------------------

The path from phase_invert to the 64 DAC phase registers is an ordinary
single-cycle path with no exception. In R18 its worst setup slack at
SS was 324.1 ps, and the worst new path, through the rejected flag, had
188.1 ps. The new gates that read ``u_config.start`` see that
register on the early tap of the port registers, clocked about 130 ps
ahead of the result registers at FF, so the hold step puts delay cells on
those paths. In R18 the lane's setup at SS fell from +18.4 ps to +16.8 ps
on the ``clk_ring`` maximum-delay path from
``u_handshake.request_address[2]`` to ``u_handshake.result_fetch_value[4]``,
whose start register now also drives the address decode; in R19, with the
cells placed anew, it was +18.7 ps. Hold at FF stays at +10.7 ps, the
release's worst path, and the DAC port skew at SS is 11.5 ps in both.
