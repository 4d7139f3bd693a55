Interface and programming model
===============================

``miastko_llrf`` is the beam-control datapath of the RF controller. This
document gives what is seen at its ports and in its registers and tables,
exactly enough to build a testbench from. The plan of the block, its floorplan
and clocking are in the MIASTKO-LLRF specification.

Parameter and levels
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - range
     - value built
   * - ``NUM_CHANNELS``
     - 3 to 5
     - 3 in ``miastko_llrf`` (release 1.2), see the specification for the
       cell count that chose it; 4 in ``miastko_llrf_4ch``

The block is built at two levels. Release 1.2 is ``miastko_llrf`` itself at
its default of 3 channels. The four-channel derivative has its own top,
``miastko_llrf_4ch``, which instantiates ``miastko_llrf`` with
``NUM_CHANNELS = 4`` as ``u_llrf`` and adds no logic, since neither the
testbench nor the sign-off can set a parameter. Both levels have the ports
below and the same registers, packets and tables. They differ only in the
width of ``drv_sample``, in the value of the ``CHANNELS`` register and in the
reset value of ``CHANNEL_STOP`` (all channels stopped), as the table gives.

.. list-table::
   :header-rows: 1

   * - level
     - top module
     - ``drv_sample``
     - ``CHANNELS``
     - ``CHANNEL_STOP`` after reset
     - signal pins
   * - release 1.2
     - ``miastko_llrf``
     - 48 bits, channels 0 to 2
     - 3
     - ``0x7``
     - 168
   * - four-channel derivative
     - ``miastko_llrf_4ch``
     - 64 bits, channels 0 to 3
     - 4
     - ``0xF``
     - 184

Each level has its own pin order, given in *Integration notes*, section Pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``link_clk``
     - 1
     - in
     -
     - link clock, 62.5 MHz (16.0 ns), asynchronous to ``core_clk``
   * - ``link_rst_n``
     - 1
     - in
     - async
     - link reset, active low
   * - ``fe_sum``
     - 14
     - in
     - core
     - beam sum sample, two's complement
   * - ``fe_delta``
     - 14
     - in
     - core
     - beam delta sample, two's complement
   * - ``fe_valid``
     - 1
     - in
     - core
     - front-end sample valid
   * - ``drv_sample``
     - 16 x ``NUM_CHANNELS``
     - out
     - core
     - drive samples, channel k on bits ``16k+15:16k``, two's complement
   * - ``drv_valid``
     - 1
     - out
     - core
     - drive samples valid, common to all channels
   * - ``link_in_data``
     - 32
     - in
     - link
     - inbound word
   * - ``link_in_valid``
     - 1
     - in
     - link
     - inbound word valid
   * - ``link_in_ready``
     - 1
     - out
     - link
     - inbound word accepted
   * - ``link_out_data``
     - 32
     - out
     - link
     - outbound word
   * - ``link_out_valid``
     - 1
     - out
     - link
     - outbound word valid
   * - ``link_out_ready``
     - 1
     - in
     - link
     - outbound word accepted
   * - ``scan_en``
     - 1
     - in
     - core, link
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode, high during scan test only
   * - ``scan_in``
     - 8
     - in
     - core, link
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - core, link
     - scan chain outputs, low in the RTL

In functional use ``scan_en`` and ``test_mode`` are held low.

Clocks and resets
-----------------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. A reset of one domain also reaches the other
domain through a two-stage synchronizer that synchronizes both edges. Every
clock runs during a reset.

Each reset must be held low for at least 256 ns, which covers 16 ``link_clk``
cycles and 29 ``core_clk`` cycles. The derivation is in the specification
(section "Resets"). After power-up both resets must be asserted, in either
order, before the first transfer. A core reset alone keeps the link framing and
``link_out_valid``, which are random after power-up until the first link reset.

A reset takes effect at the ports of its own domain at once. At the ports of
the other domain it takes effect after its synchronized copy, 1 to 3 cycles of
that domain's clock, and a word that moves in that window is lost with the
FIFOs. A link reset also empties the read queue, so reads sent before it get no
status packet. Any other packet whose last word was taken 2 or more link cycles
before ``link_rst_n`` falls takes effect, and one taken later may be lost.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - item
     - ``core_rst_n`` low
     - ``link_rst_n`` low
   * - core registers, tables' bank state, sequencer
     - cleared
     - kept
   * - register write and read in progress in the core
     - lost
     - packet parser cleared, a packet cut short is dropped
   * - both FIFOs
     - emptied
     - emptied
   * - ``link_in_ready``
     - low
     - low
   * - ``link_out_valid``
     - low
     - low
   * - ``drv_valid``
     - low
     - kept
   * - inbound framing in ``link_port``
     - kept, the words of a packet cut short are dropped
     - restarted, the next word is a header
   * - outbound framing in ``link_port``
     - kept, a status packet cut short is padded
     - restarted

SRAM contents are not cleared by a reset.

After a core reset the inbound words that complete a packet cut by the reset
are accepted from the host and dropped. A word that had already reached the
output register of ``link_port``, header or payload, is sent as it is once the
core reset has ended. A status packet whose header had left the outbound FIFO
and whose payload had not is then completed with a ``0x00000000`` payload
word, ahead of any new packet. After a link reset the host starts with a
header, and the link sends whole status packets only, each from its header: a
status packet cut by a link reset is not completed, not even by a core reset
that follows.

The link carries no sign of a core reset, so the system must tell the host of
one. Of the reads sent before the reset, at most one status packet, or the rest
of one, arrives after it. The other reads are lost and no longer count against
the 4, and a padded status packet carries no register value.

Core cycle numbering
~~~~~~~~~~~~~~~~~~~~

Core cycle 0 is the first rising edge of ``core_clk`` at which the synchronized
core reset is inactive. With ``core_rst_n`` rising more than a setup time before
an edge E, the synchronized reset is released at the next edge and cycle 0 is
the edge after that, the third edge counted from E. The master accumulator takes
its first new value at cycle 0, and cycle n is the n-th edge after it.

Link protocol
-------------

A word moves on a rising edge of ``link_clk`` at which valid and ready are both
high. ``link_in_ready`` can fall without a transfer. ``link_out_valid`` stays
high and ``link_out_data`` stays constant until the word is taken.

The link carries packets of one or more words. The first word is the header,
whose bits 31:28 give the type. Words of one packet need not be back to back.

.. list-table:: Inbound packets
   :header-rows: 1

   * - type
     - name
     - words
     - header fields
     - payload
   * - 0x1
     - register write
     - 2
     - 15:0 register address
     - the value
   * - 0x2
     - register read
     - 1
     - 15:0 register address
     -
   * - 0x3
     - table load
     - 1 + N
     - 27:24 table, 17:9 start address, 8:0 N - 1
     - N table words, to consecutive addresses
   * - 0x4
     - B-train sample
     - 2
     - none
     - 23:0 B-field sample, unsigned
   * - 0x5
     - event
     - 2
     - 7:0 event code
     - the argument
   * - other
     - unknown
     - 1
     -
     -

An unknown type is dropped and sets ``bad_packet``. Header and payload bits
that no field uses are ignored, among them bits 31:24 of a B-train sample. An
event with an unknown code sets ``bad_packet`` when its argument word is
decoded.

The core acts on a packet on the fourth or fifth rising edge of ``core_clk``
after the ``link_clk`` edge that takes its last word, 3 to 4 core periods
later, and this edge is the packet's effect time. The word passes the pointer
synchronizer of the inbound FIFO in two edges, or three when the pointer
changes too close to the first, and then takes one edge into the decoder and
one to act. Behind a machine-cycle-start event the decoder's hold (section
Registers) delays the effect time by up to 2 core cycles, and a full read
queue delays it until an entry is free. At the effect time a register takes a
written value, and a table word, an event or a B-train sample passes to its
unit. A read returns the value that its register holds in the cycle after its
effect time.

.. list-table:: Outbound packet
   :header-rows: 1

   * - type
     - name
     - words
     - header fields
     - payload
   * - 0x8
     - status
     - 2
     - 15:0 register address, 27:16 are 0
     - the register value

A status packet answers each register read, in the order of the reads.

.. list-table:: Events
   :header-rows: 1

   * - code
     - name
     - argument
     - action
   * - 0x01
     - machine cycle start
     - ignored
     - swaps each committed table pair and restarts the sequencer
   * - 0x02
     - reference phase load
     - phase, 32 bits
     - the reference accumulator bits 47:16 take the argument and bits 15:0 are cleared
   * - 0x03
     - reference steer
     - two's complement, 32 bits
     - sets the steer word of the reference accumulator
   * - other
     -
     - ignored
     - sets ``bad_packet``

Tables
------

.. list-table::
   :header-rows: 1

   * - table code
     - table
     - depth
     - loaded into
   * - 0 to ``NUM_CHANNELS`` - 1
     - quarter-wave table of that channel
     - 256
     - the table itself, only while the channel is stopped
   * - 8
     - frequency program
     - 512
     - the shadow bank
   * - 9
     - phase table
     - 256
     - the shadow bank

Addresses count up from the start address and wrap at the table's depth, and
the start address is taken modulo the depth.

A table load is refused whole, with every word dropped and ``load_refused``
set, when its table code is not in the list, when its channel is not stopped
at the header, or when the shadow of its pair is committed at the header. A
refusal sends no packet.

Quarter-wave table
~~~~~~~~~~~~~~~~~~

Word a (0 to 255) holds ``sine`` in bits 31:16 and ``cosine`` in bits 15:0,
both unsigned, for the angle ``2 pi a / 1024``. The expected contents are
``round(32767 sin(2 pi a / 1024))`` and ``round(32767 cos(2 pi a / 1024))``.
The datapath takes whatever is loaded.

Frequency program
~~~~~~~~~~~~~~~~~

Word i (0 to 511) is breakpoint i, bits 47:16 of the revolution-frequency word
at B-field sample ``i * 2^15``.

Phase table
~~~~~~~~~~~

The phase table holds up to 32 step records of 8 words, record s at addresses
``8s`` to ``8s + 7``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31
     - last step of the table
   * - 0
     - 23:0
     - wait, in frames
   * - 1 + k
     - 31:16
     - phase offset of channel k, the top 16 bits of a 32-bit phase
   * - 1 + k
     - 7:0
     - harmonic number of channel k, unsigned

Words and bits that no field uses are ignored.

Ping-pong banks
~~~~~~~~~~~~~~~

The frequency program and the phase table each have an active and a shadow
bank. Loads always go to the shadow. Writing ``COMMIT`` marks a shadow
committed. A machine-cycle-start event swaps each pair whose shadow is
committed and clears its committed flag. A pair whose shadow is not committed
keeps its active bank and sets its ``*_kept`` bit. After a core reset bank 0 is
active and neither shadow is committed.

Registers
---------

Addresses are 16 bits. A read of an address that is not listed returns 0, and
a write to it is ignored. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4C4C52
     - identifier
   * - 0x0001
     - ``CHANNELS``
     - RO
     - ``NUM_CHANNELS``
     - 2:0 channel count
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x0003
     - ``COMMIT``
     - WO, reads 0
     -
     - 0 commits the frequency-program shadow, 1 the phase-table shadow
   * - 0x0004
     - ``CHANNEL_STOP``
     - RW
     - all ones
     - bit k stops channel k
   * - 0x0005
     - ``LOOP_ENABLE``
     - RW
     - 0
     - 0 phase loop, 1 synchro loop, 2 radial loop
   * - 0x0006
     - ``LOOP_CHANNEL``
     - RW
     - 0
     - 2:0 channel whose beam phase the phase loop uses
   * - 0x0008
     - ``PHASE_SETPOINT``
     - RW
     - 0
     - 15:0 beam phase setpoint
   * - 0x0009
     - ``RADIAL_SETPOINT``
     - RW
     - 0
     - 15:0 position setpoint, two's complement, scaled by 2^-15
   * - 0x000A
     - ``PHASE_KP``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x000B
     - ``PHASE_KI``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x000C
     - ``SYNCHRO_KP``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x000D
     - ``SYNCHRO_KI``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x000E
     - ``RADIAL_KP``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x000F
     - ``RADIAL_KI``
     - RW
     - 0
     - 15:0 two's complement
   * - 0x0010
     - ``FREQUENCY``
     - RO
     - 0
     - bits 47:16 of the frequency word
   * - 0x0011
     - ``CORRECTION``
     - RO
     - 0
     - bits 47:16 of the loop correction
   * - 0x0012
     - ``MASTER_PHASE``
     - RO
     - 0
     - bits 47:16 of the master accumulator
   * - 0x0013
     - ``REFERENCE_PHASE``
     - RO
     - 0
     - bits 47:16 of the reference accumulator
   * - 0x0014
     - ``RADIAL_ERROR``
     - RO
     - 0
     - 15:0 radial error of the last frame
   * - 0x0020 + k
     - ``BEAM_PHASE``
     - RO
     - 0
     - channel k, 31:16 magnitude, 15:0 beam phase
   * - 0x0028 + k
     - ``CHANNEL_STATE``
     - RO
     - 0
     - channel k, 31:16 phase offset, 7:0 harmonic number, both from before a
       switch or both from after it

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - kind
     - set by
   * - 0
     - ``load_refused``
     - sticky
     - a refused table load
   * - 1
     - ``bad_packet``
     - sticky
     - an unknown packet type or event code
   * - 2
     - ``program_kept``
     - sticky
     - a machine-cycle-start event with the frequency-program shadow not committed
   * - 3
     - ``phase_kept``
     - sticky
     - a machine-cycle-start event with the phase-table shadow not committed
   * - 4
     - ``program_committed``
     - live
     - the frequency-program shadow is committed
   * - 5
     - ``phase_committed``
     - live
     - the phase-table shadow is committed
   * - 6
     - ``program_bank``
     - live
     - the active frequency-program bank
   * - 7
     - ``phase_bank``
     - live
     - the active phase-table bank
   * - 8
     - ``sequencer_done``
     - live
     - the sequencer has made the switch of the last step

Writing 1 to a sticky bit clears it. A set and a clear in the same cycle
leave the bit set.

After a machine-cycle-start event the decoder holds a table load to the
frequency program or the phase table, a ``COMMIT`` write, another
machine-cycle-start event and a register read of any address until both table
pairs have answered the event, which takes 2 core cycles. This keeps the
committed flags exact for the packets behind the event, and a ``STATUS`` read
behind the event shows its whole effect, with the swaps, the cleared committed
flags and the kept bits together.

Register reads wait in a read queue of 4 entries. The host must not have more
than 4 reads whose status packets it has not yet taken. Behind the queue stand
the outbound FIFO and its output register, so with ``link_out_ready`` held low
the ninth read is the first to wait in the decoder, which then holds up the
words behind it until a queue entry is free. Nothing is lost.

Datapath
--------

All arithmetic is two's complement unless a field is called unsigned, and
``>>>`` is an arithmetic shift that rounds towards minus infinity.

Master and reference accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With F(n) the frequency word, C(n) the loop correction and S(n) the reference
steer word, each as held in its register at core cycle n, and m and r the
48-bit master and reference accumulators:

* ``m(n+1) = m(n) + F(n-1) + C(n-1)`` modulo 2^48
* ``r(n+1) = r(n) + F(n-1) + S(n-1)`` modulo 2^48, with S sign-extended

m, r, F, C and S are 0 after a core reset. A reference phase load sets r at a
cycle of its own. The master phase broadcast to the channels is ``m[47:16]``.

Frame n runs from core cycle ``128 n`` to ``128 n + 127``. Sample b is the one
whose master phase is ``m(b)``. The frame strobe travels with every sample
whose number is a multiple of 128.

Frequency program
~~~~~~~~~~~~~~~~~

A B-field sample s (24 bits) has index ``i = s[23:15]`` and fraction
``f = s[14:0]``. With P the active bank:

* for i < 511: ``F = (P[i] << 16) + ((P[i+1] - P[i]) * f) << 1``, where the
  difference is a 33-bit signed value and F is taken modulo 2^48;
* for i = 511: ``F = P[511] << 16``, whatever f is.

F holds its value until the next sample. The unit accepts one sample every two
core cycles, which is faster than the link can deliver them (a B-train packet
is two words). A swap is made between two interpolations, so every sample is
interpolated within one bank.

Harmonic channel
~~~~~~~~~~~~~~~~

Each channel holds a harmonic number h (8 bits, unsigned), a phase offset o
(16 bits), a base master phase M and a base phase P (both 32 bits). For sample
b, with ``mp(b) = m(b)[47:16]``, all modulo 2^32:

``phi(b) = h (mp(b) - M) + P + (o << 16)``

A switch that travels with sample b, with new values h' and o', sets
``M = mp(b - 1)``, ``P = phi(b - 1) - (o << 16)``, then ``h = h'`` and ``o = o'``
before sample b is computed. The phase therefore continues from sample b-1 at
the new rate, and only ``(o' - o) << 16`` appears as a step. All four values are
0 after a core reset.

Table look-up and interpolation, from ``phi``:

* ``q = phi[31:30]``, ``a = phi[29:22]``, ``f = phi[21:12]`` (unsigned)
* ``s`` and ``c`` are the sine and cosine halves of table word a
* ``ds = (c * f * 804) >> 27`` and ``dc = (s * f * 804) >> 27``, unsigned
* ``s1 = min(s + ds, 32767)`` and ``c1 = c - dc``
* by q: 0 gives ``(sin, cos) = (s1, c1)``, 1 gives ``(c1, -s1)``, 2 gives
  ``(-s1, -c1)`` and 3 gives ``(-c1, s1)``

``c1`` is not limited and lies between -401 and 65535, so ``sin`` and ``cos``
are 17-bit two's complement values. The demodulation takes them whole, and the
drive sample of a running channel is the low 16 bits of ``sin``. A stopped
channel drives 0 and demodulates with ``sin = cos = 0``, while its phase keeps
running and it takes every switch. Stopping and starting take effect at a
sample boundary, for the drive and the demodulation alike: the first drive
sample that shows the change leaves the port within 16 core cycles after the
register write's effect time, and that sample may have been made before the
effect time.
Between the write that starts a channel and the write that stops it, the
channel reads its table as the packets before the starting write left it.

Demodulation over frame n, with x(b) the ``fe_sum`` value sampled at core cycle
b when ``fe_valid`` is high, else 0:

* ``I = sum of x(b) cos(b)`` and ``Q = sum of x(b) sin(b)``, for b from ``128n``
  to ``128n + 127``, both 37 bits

Drive timing
~~~~~~~~~~~~

The drive sample of sample b is on ``drv_sample`` in core cycle ``b + 11``,
that is after the eleventh edge counted from the edge that made ``m(b)``, on
every channel. ``drv_valid`` is high from cycle 11 after a core reset, and low
during it.

Sequencer
~~~~~~~~~

At a machine-cycle-start event the sequencer goes to record 0 of the phase table
that is active after the event's swap, in every case, also when no new table
was loaded. For each record it waits ``wait`` frames and then makes a switch at
a frame boundary. The switch strobe travels with the sample that opens the
frame, and carries the record's h and o for every channel. The first switch of
a machine cycle comes at the ``wait + 1``-th frame boundary after the event's
effect time, counting only boundaries at least 16 core cycles after it. Each
later record's switch comes at the ``wait + 1``-th frame boundary after
the previous switch. After the switch of a record with ``last`` set, or of
record 31, the sequencer stops until the next event and ``sequencer_done`` is
high. After a core reset the sequencer is stopped and every channel has
``h = 0`` and ``o = 0``.

Radial detector
~~~~~~~~~~~~~~~

Over frame n, with d(b) the ``fe_delta`` value taken like x(b):

* ``A = sum of d(b) x(b)`` (35 bits) and ``B = sum of x(b)^2`` (34 bits, unsigned)
* ``radial error = sat16((A - ((RADIAL_SETPOINT * B) >>> 15)) >>> 16)``

Vectoring
~~~~~~~~~

Each channel's I and Q are turned into a beam phase and a magnitude by 16
rotations, loop channel first, then the others in channel order:

* ``x = I >>> 13`` and ``y = Q >>> 13``, 24 bits, z = 0
* if x < 0: ``x = -x``, ``y = -y`` and ``z = 0x8000``
* for i from 0 to 15: if y >= 0 then ``x, y, z = x + (y >>> i), y - (x >>> i), z + t(i)``,
  else ``x, y, z = x - (y >>> i), y + (x >>> i), z - t(i)``, on 26-bit x and y
* beam phase = ``z`` modulo 2^16, magnitude = ``sat16(x >>> 8)``
* ``t(i) = round(65536 atan(2^-i) / (2 pi))``

A phase of 0 means the beam is in phase with the channel's cosine.

Loops
~~~~~

Once per frame, from frame n's results, each enabled loop j computes an error
e (16 bits), then ``p = KP e`` and ``g = sat32(g + KI e)`` and its output
``u = sat32(p + g)``, with p and the product ``KI e`` 32 bits. A disabled loop
has ``g = 0`` and ``u = 0``.

* phase loop: ``e = (beam phase of LOOP_CHANNEL) - PHASE_SETPOINT``, modulo 2^16
* synchro loop: ``e = r[47:32] - m[47:32]``, modulo 2^16, both taken at core cycle ``128 (n + 1)``
* radial loop: ``e`` = the radial error of frame n

``LOOP_ENABLE``, the setpoints and the gains are taken at core cycle
``128 (n + 1)``, and ``LOOP_CHANNEL`` when the channels' holding registers take
frame n, 12 core cycles later. A ``LOOP_CHANNEL`` of ``NUM_CHANNELS`` or more
gives the phase loop a beam phase of 0. The integral g is updated before u is
formed, so u uses the new g.

The correction ``C = sext48(u_phase + u_synchro + u_radial) << 4``, the sum
taken on 34 bits, is in its register from core cycle ``128 (n + 2)`` to
``128 (n + 3) - 1``. The loops therefore update every 128 cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a table load and a machine-cycle-start event
     - packets are decoded in order, so an event behind a load sees it
       complete. Only a committed shadow swaps, and a load into a committed
       shadow is refused, so a swap never meets a load in progress
   * - a load into a committed shadow
     - refused whole, ``load_refused`` set
   * - a load into a running channel's table
     - refused whole, ``load_refused`` set
   * - a swap and an interpolation
     - the swap waits until the interpolation in progress ends
   * - an event while the other pair is not committed
     - only the committed pair swaps, the other sets its ``*_kept`` bit
   * - a switch on a frame boundary
     - a switch is always made on a frame boundary. The frame that ends is
       demodulated at the old h and o, the frame that starts at the new
   * - a register write and a read of the same register
     - done in packet order
   * - a read behind a B-train sample or an event
     - the value from before or after the packet's effect. ``STATUS`` shows
       the whole effect of a machine-cycle-start event ahead of the read
   * - reads while ``link_out_ready`` is low
     - up to 4 wait in the read queue while later writes, events, loads and
       B-train samples take effect. A fifth holds up the decoder, without loss
   * - B-train samples at the full link rate
     - accepted without holding ``link_in_ready`` low, one every two link cycles
   * - a write to a sticky bit as it is set
     - the bit stays set
