Interface
=========

The unit is seen from outside through its event ports, the shot and energy
command ports, two AXI4-Stream ports and its clock, reset and test pins. This
manual gives what is seen at those ports and in the registers, cycle by cycle
where it matters, so that the unit can be verified from it. The internal
partition boundary is given at the end for the top-level integrator.

Clocks are named as in Specification, Clocks and modes: ``clk_core``
(888.889 ps), ``clk_h`` (``clk_core`` divided by 2), ``clk_q`` (divided by
4) and ``clk_fab`` (1250 ps, asynchronous to the others). A clk_core cycle number
``t`` counts rising edges of ``clk_core`` at the ports.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz; the 100 MHz test clock in shift mode
   * - ``clk_fab``
     - in
     - 1
     -
     - stream clock, 800 MHz; the test clock in shift mode
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - resets the clk_core, clk_h and clk_q logic, active low
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - resets the clk_fab logic, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - test clock
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - test clock
     - scan chains; chain 8 holds the clk_fab flops
   * - ``evN_valid``
     - in
     - 1
     - clk_core
     - an event on channel N (N = 0 to 3) in this cycle
   * - ``evN_ts``
     - in
     - 12
     - clk_core
     - event time after the shot, 250 ps per LSB
   * - ``evN_pix``
     - in
     - 3
     - clk_core
     - pixel that fired
   * - ``shot_start``
     - in
     - 1
     - clk_core
     - one-cycle pulse, the laser has fired
   * - ``shot_level``
     - in
     - 12
     - clk_core
     - level fired for channel N in bits ``3N+2:3N``, valid with ``shot_start``
   * - ``ecmd_valid``
     - out
     - 1
     - clk_q
     - one clk_q cycle pulse, a new energy command
   * - ``ecmd_level``
     - out
     - 12
     - clk_q
     - next level of channel N in bits ``3N+2:3N``, held until the next command,
       0 from a core reset until the first command
   * - ``ecmd_phase``
     - out
     - 1
     - clk_core
     - high in the clk_core cycle that ends on a rising edge of clk_q
   * - ``s_axis_*``
     - in (``tready`` out)
     - 64 + 3
     - clk_fab
     - inbound stream: ``tvalid``, ``tready``, ``tdata[63:0]``, ``tlast``
   * - ``m_axis_*``
     - out (``tready`` in)
     - 64 + 3
     - clk_fab
     - outbound stream: ``tvalid``, ``tready``, ``tdata[63:0]``, ``tlast``

Both streams follow AXI4-Stream: a word moves in a cycle where ``tvalid`` and
``tready`` are both high, ``m_axis_tvalid`` never falls before its handshake,
and ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` waits.
The word rate of either stream, and the size of the inbound buffer, are
free.

Events and shots
----------------

A shot is a cycle ``t`` with ``shot_start`` high at the ports. It is
accepted when no acquisition window is open, no readout is running, the
clearing sweep is over and the core logic is out of reset. An accepted shot
opens a window: events offered on cycles ``t+1`` to ``t+WINDOW`` are in it.
The close of a window is its last cycle, ``t+WINDOW``, and figures after a
close count clk_core cycles from it.
The level fired for channel N is ``shot_level[3N+2:3N]``. A level of
``NUM_LEVELS`` or more is invalid for that channel.

An event in a window whose pixel is enabled in the channel's active mask and
whose shot's level is valid for its channel adds one to bin ``ts[11:3]`` (512 bins
of 2 ns) of the histogram of that level, and is counted as an event of its
pixel. Any other event in a window is dropped and counted in the channel's
dropped events.
Events outside every window are dropped and counted. Events during the
clearing sweep are dropped and counted. Events while ``rst_core_n`` is low,
and until the partitions leave reset, are dropped without being counted.
From edge 52 to edge 175 of the release sequence (Resets), shots are
refused and events are dropped and counted, as in the sweep. From edge 200
shots are accepted and events count, and in between the order is free.

A sub-frame is 8 shots. Every shot that opens a window counts toward the 8,
including a shot whose level is invalid for some channel, so that all four
channels close their sub-frames on the same shot. A shot with an invalid
level for a channel is counted as a dropped shot of that channel and is not
counted as fired at any level. A shot that is refused because a window is
open, a readout is running or the sweep is running opens no window, does
not count toward the 8, and is counted as a dropped shot of every channel.

A frame is ``FRAME_LEN`` sub-frames. The histograms and the fired-shot count
N of each level accumulate over the frame. Histogram counts saturate at
65535.

The counts of a sub-frame in its result packet (events per pixel, dropped
events, dropped shots, shots fired per level) cover the cycles after the
previous sub-frame's last window up to and including the last cycle of its
own eighth window. Events and refused shots between the close of the eighth
window and the next accepted shot count in the next sub-frame. Dropped
events saturate at 65535 and dropped shots at 15.

Back-to-back events on one bin
   Events on the same bin of the same level in consecutive cycles each add
   one. The bin update forwards the count written in the previous cycle, so
   no event is lost. There is no order between events of different
   channels, since each channel has its own histograms.

Readout
-------

When the eighth window of a sub-frame closes, every channel reads out its
512 bins through the pile-up correction of each level and the merge. The
four channels read out in step. A readout takes 512 clk_h cycles. Shots are
refused from the close of the eighth window until the last bin has left the
partitions, which is 1,047 to 1,049 clk_core cycles (about 932 ns) after the
close, depending on the phase of clk_h. A shot 1,098 cycles (976 ns) or
more after the close is always accepted. The order is free for a shot in
between, which is accepted or refused as a whole. The readout of the last
sub-frame of a frame clears every histogram word behind its read, so the
next frame starts from zero. After a core reset the histograms are cleared
by a sweep of 128 clk_core cycles before events count.

The values N (shots fired at each level in the frame), P (pixels enabled in
the channel's active mask) and ``DEAD_BINS`` hold through the readout, since
no shot is accepted and no configuration is loaded while it runs. The energy
command and the result packet follow every readout, whether or not a level
changes.

Correction and merge
--------------------

For level l at bin i with count h, the trials still open are
D = N x P - S, where S is the sum of the counts of the ``DEAD_BINS`` bins
below bin i (bins below 0 count as 0). Each level at each bin is in one of
four states, decided in this order:

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Rate
     - Weight
   * - unused
     - N x P = 0
     - 0
     - 0
   * - saturated
     - a count among bins i - DEAD_BINS to i is 65535, or (not blind and) D <= h
     - ceiling
     - 0
   * - blind
     - 8 x D < N x P
     - 0
     - 0
   * - normal
     - otherwise
     - -ln(1 - h / D)
     - D - h

The check order is unused, then a saturated count in the window, then blind,
then D <= h (saturated), then normal. A level whose open trials fell below
one eighth of its shots times pixels has seen too few trials at this bin to
say anything, so it is blind and contributes nothing. This keeps a single
count behind a strong return from ranking as a return.

Rates are unsigned with 12 fraction bits (Q4.12). The ceiling is 0xFFFF.
The merged rate of a bin is the mean of the normal levels' rates weighted by
D - h. Where no level is normal and at least one is saturated, the merged
rate is the ceiling and the merged saturation flag is set. Where every level
is unused or blind, the merged rate is 0 and the flag is clear. The table
sizes, fraction widths and rounding of the reciprocal and logarithm lookups
are given in Correction arithmetic, and the reference model computes the
same bits.

Returns and power selection
---------------------------

While the merged stream passes, the top finds in each channel the local
maxima of the merged rate, r[i-1] < r[i] >= r[i+1], with the neighbours of
bin 0 and bin 511 outside the histogram taken as 0. A ceiling counts as the
largest rate. The four largest maxima are kept in order, each with its bin,
rate, merged saturation flag and the saturation state of every level at that
bin. A later maximum replaces a kept one only if its rate is strictly
larger, so of equal maxima the lower bin is kept. The channel's mean rate is
the sum of its 512 merged rates shifted right by 9.

After the last bin each channel's next level is chosen from its current
level L (the level of its last energy command, 0 after reset):

1. with no return at all, step up: min(L + 1, NUM_LEVELS - 1);
2. where the strongest return is saturated at level L, step down:
   max(L - 1, 0);
3. where the strongest return's rate minus the mean rate (0 if negative) is
   below ``LOW_RATE``, step up;
4. otherwise hold L.

The four levels then leave on ``ecmd_level`` with a one-clk_q-cycle pulse on
``ecmd_valid``. From the close of a sub-frame's last window to
``ecmd_valid`` takes at most 540 clk_h cycles (1,059 to 1,062 clk_core
cycles, by the phases of clk_h and clk_q).

Registers
---------

Registers are 32 bits wide at 16-bit addresses and are reached only by
packets on the inbound stream. Fields not listed read as 0 and ignore
writes. A write to an address that is not listed, or to a read-only
register, has no effect, and a read of an address that is not listed
returns 0. A numeric field (``WINDOW``, ``DEAD_BINS``, ``FRAME_LEN``,
``LOW_RATE``) takes the whole 32-bit data word as an unsigned number and
clamps it to the field's range, so writing 0 to ``WINDOW`` gives 1. A bit
field (``DUMP``, ``PIXEL_MASKn``) takes its own bits and ignores the rest.
Reading a read-write register returns the value last written, not the set
that the channels are using.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Field
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - [31:0]
     - 0x48490001
     - identification
   * - 0x0001
     - WINDOW
     - RW
     - [11:0]
     - 1152
     - acquisition window in clk_core cycles, 1 to 4095
   * - 0x0002
     - DEAD_BINS
     - RW
     - [3:0]
     - 4
     - dead time in bins, 1 to 8
   * - 0x0003
     - FRAME_LEN
     - RW
     - [12:0]
     - 1
     - sub-frames per frame, 1 to 4096
   * - 0x0004
     - LOW_RATE
     - RW
     - [15:0]
     - 0x0100
     - step-up threshold, Q4.12
   * - 0x0005
     - DUMP
     - RW
     - [0] enable, [2:1] channel
     - 0
     - add this channel's 512 merged bins to each result packet
   * - 0x0008 to 0x000B
     - PIXEL_MASK0 to 3
     - RW
     - [7:0]
     - 0xFF
     - enabled pixels of channel 0 to 3
   * - 0x0010
     - STATUS
     - RO
     - [0] phase error
     - 0
     - a partition divider was seen out of phase since reset
   * - 0x0011
     - DROPPED_PACKETS
     - RO
     - [15:0]
     - 0
     - result packets dropped, saturating
   * - 0x0012
     - BAD_PACKETS
     - RO
     - [15:0]
     - 0
     - inbound packets discarded, saturating
   * - 0x0013
     - SUBFRAMES
     - RO
     - [15:0]
     - 0
     - sub-frames read out since reset, wrapping
   * - 0x0014
     - LEVELS
     - RO
     - [11:0]
     - 0
     - current level of channel N in bits 3N+2:3N

Configuration timing
   A write packet is applied whole, at once, after its last word, and the
   last of several writes to one address wins. Every well-formed write
   packet then sends one commit to the channels, which copies all of their
   registers together into a pending set. The channels take the pending set
   as their active set at the first accepted shot of a frame, so that the
   acquisition and readout of a frame use one configuration and never half
   of a packet. A write packet ends at the handshake of its ``tlast`` word
   at s_axis, and the times in this paragraph assume that every earlier
   response has left by then. A write packet that ends during a frame takes
   effect at the next frame. For a packet that ends within 100 ns before a
   frame's first shot the order is free: the frame uses either the old or
   the new set, each whole, and all four channels make the same choice. The
   channels always change sets at the same shot, so that they stay in step
   (a channel on another ``FRAME_LEN`` or ``WINDOW`` would close its
   sub-frames apart from the others). ``LOW_RATE`` and ``DUMP`` are sampled when the first bin
   of a readout reaches the top, 28 to 30 clk_core cycles after the eighth
   window closes, and apply to that readout's decision and packet. For a
   write packet that ends less than 20 clk_core cycles before that point the
   order is free.

Inbound packets
---------------

Every packet starts with a header word and ends with ``tlast`` on its last
word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - header
     - [63:60]
     - type: 1 write, 2 read
   * - header
     - [59:52]
     - L, the number of words after the header, 1 to 16
   * - header
     - [15:0]
     - tag, returned in the response
   * - write word
     - [47:32], [31:0]
     - address, data
   * - read word
     - [47:32]
     - address

Bits that the table does not list are ignored. A packet is malformed when
its type is neither 1 nor 2, L is 0 or over 16, or ``tlast`` does not
arrive exactly on word L after the header. A header
word that carries ``tlast`` is malformed too. A malformed packet is
discarded up to its ``tlast``, nothing of it is applied, and
``BAD_PACKETS`` counts it once, at its ``tlast``. A read packet is answered
by one response packet, whose values are all taken at one moment.

Inbound packets are processed in order, and a read's values are taken after
its last word and before any later packet is applied. A later packet may be
applied, or answered, while an earlier response still waits at the outbound
port. ``s_axis_tready`` can fall between any two words.

Outbound packets
----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - response header
     - [63:60], [59:52], [15:0]
     - 3, L, tag of the read packet
   * - response word
     - [63], [47:32], [31:0]
     - aborted (last word only), address, data
   * - result header
     - [63:60], [59:52]
     - 4, number of words after the header (20, or 148 with a dump)
   * - result header
     - [51], [50], [49:48], [31:16]
     - last sub-frame of a frame, dump present, dump channel (0 without a
       dump), sub-frame sequence number (0 for the first readout after a
       core reset, then one more for each readout, wrapping at 16 bits)
   * - dump words (128)
     - [16k+15:16k]
     - merged rate of bin 4j + k in dump word j
   * - channel words (5 per channel, channel 0 first)
     -
     - as below

The five words of each channel:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - 0
     - [31:0], [63:32]
     - return 0 (strongest), return 1
   * - 1
     - [31:0], [63:32]
     - return 2, return 3
   * - 2
     - [16k+15:16k]
     - events counted for pixel k, k = 0 to 3, in this sub-frame
   * - 3
     - [16k+15:16k]
     - events counted for pixel 4 + k
   * - 4
     - [15:0]
     - events dropped in this sub-frame
   * - 4
     - [16+4l+3:16+4l]
     - shots fired at level l in this sub-frame
   * - 4
     - [38:36], [41:39]
     - current level, next level
   * - 4
     - [46:42]
     - levels saturated at any bin of this readout, bit l for level l
   * - 4
     - [50:47]
     - dropped shots in this sub-frame
   * - 4
     - [63]
     - aborted (last word of the packet only)

Unlisted bits of every outbound word are 0. A return is 32 bits: [15:0] rate, [24:16] bin, [29:25] saturation of each
level at that bin, [30] merged saturation flag, [31] valid. An empty return
is all zeros.

Result packets are written into one of two result buffers while the other
drains. A packet takes its buffer when it is first written. With a dump
that is when the first bin of the readout reaches the top (Configuration
timing), since the dump words are written as the bins pass. Without a dump
it is when power selection has finished, 1,030 clk_core cycles after that
first bin. A packet that finds both buffers full at that point is dropped
and counted in ``DROPPED_PACKETS``, and its sequence number is skipped.

Sharing the outbound stream
   Response and result packets are never interleaved. At each packet
   boundary a waiting response packet goes first, then the oldest waiting
   result packet. A response is waiting from 10 ns after its read has been
   processed, and at the latest 150 ns after the read's last word when no
   earlier response waits. Reads still in the inbound buffer are not
   waiting. With ``m_axis_tready`` held high, a result packet that is not
   dropped has left within 4 us of its energy command, and a response
   within 6 us of its read's last word.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asynchronous at the ports and released
inside on their own clocks. Each must be low across at least one rising
edge of its clock, since the sequences that follow a reset run by
themselves after its release. While
``rst_fab_n`` is low, ``s_axis_tready`` is low. After the fall of
``rst_core_n`` or the rise of ``test_mode`` it falls at a rising edge of
clk_fab, no later than the third one, and words taken up to that edge belong
to the packet that the reset cuts. It stays low until the logic on both sides
of the inbound crossing is running again: at most 40 ns after ``rst_fab_n``
rises after a stream reset, and at most 80 ns after ``rst_core_n`` rises
after a core reset (30 to 35 ns and 63 to 66 ns in simulations of this
RTL). Where the two resets overlap, or one is asserted before the bound of
the other has passed, the later of the two bounds applies. After a core
reset alone it does not rise before 63 ns from the first clk_core edge of
the release, because the inbound crossing's clear handshake runs through the
clk_q side's reset and both pointer synchronizers first. Only the clk_fab
phase moves the rise after that, by less than one clk_fab period (63.25 to
64.5 ns in a simulation of this RTL, with core resets of 1 to 199 periods at
random clk_fab phases).
``test_mode`` high acts on the core side as a core reset, asserted within 4
clk_core cycles of its rise. Leaving the shift mode runs the release
sequence, with edge 1 the first clk_core edge after ``test_mode`` falls.

Core reset alone
   Every clk_core, clk_h and clk_q register returns to its reset value,
   including the configuration registers, the status counters and the
   current levels. A command started on ``ecmd_valid`` up to the third
   clk_core edge after the fall of ``rst_core_n`` still lasts its one clk_q
   cycle. From the seventh edge ``ecmd_valid`` is low and ``ecmd_level`` is
   0 until the first command after the release, and after a rise of
   ``test_mode`` the same holds from the second edge. Events and shots are
   ignored.
   Result packets that have not started to leave, and a response that has
   not started, are lost. An open outbound packet is completed by the
   stream side: words already handed to the stream side are sent as they
   are, ``m_axis_tvalid`` still waits for each handshake, the rest of the
   words are zero up to the length in the header, and bit 63 of the last
   word is set. An inbound packet cut by the reset is discarded up to its
   ``tlast`` and counted in ``BAD_PACKETS`` once the reset is over. A packet
   whose last word was taken but which was not yet applied, or counted if
   malformed, is lost without being counted. After the reset the dividers
   restart in phase and the histograms are swept clear.

Stream reset alone
   The clk_fab logic returns to reset and ``m_axis_tvalid`` is low. A result
   packet whose header has been offered at m_axis is abandoned, its buffer
   is freed and the packet is counted in ``DROPPED_PACKETS``, unless a core
   reset left it open, when it is not counted. A result packet not yet
   offered is either sent after the reset, beginning with its header, or
   abandoned and counted. A response waiting or in progress is lost without
   being counted. An inbound packet cut by the reset is lost without being
   counted, and the sender must start again with a header. A packet whose
   last word was taken but which was not yet applied or counted may be lost
   without being counted. Acquisition, readout and power selection go on.

Release sequence
   On the fall of ``rst_core_n`` the internal core reset is asserted within
   4 clk_core cycles. After its rise, counting the first clk_core edge after
   it as edge 1: the reset of the five dividers is held for 5 cycles from
   edge 6, and all dividers start together at edge 12, where clk_h and
   clk_q first rise after the hold; the partitions' and the top's clk_core
   logic leaves reset after edge 51, and the clk_h and clk_q logic after
   edge 52; each partition then sweeps its histograms for 128 cycles.
   ``ecmd_phase`` is free from the fall of ``rst_core_n`` (or the rise of
   ``test_mode``) to edge 11, and high in the cycle that ends on edge 12
   and in every fourth cycle after.

Partition boundary
------------------

Each of the four channels is the hardened partition ``channel_histogram``
(instances ``u_channel0`` to ``u_channel3``). All its ports are launched or
captured by ``clk_core`` registers inside it. Ports marked clk_h phase move
at the clk_h rate: they change only on the clk_core edge where clk_h rises,
and are held for two clk_core cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Timing
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_div``
     - in
     - 1
     - clk_core
     - synchronous reset of the clk_h divider, active high
   * - ``rst_core``
     - in
     - 1
     - clk_core
     - synchronous reset of the rest, active high, released at least 32
       cycles after ``rst_div``
   * - ``div_phase``
     - out
     - 1
     - clk_core
     - state of the divider, compared with the top's
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     -
     - test clock
     - as at the top
   * - ``ev_valid``, ``ev_ts[11:0]``, ``ev_pix[2:0]``
     - in
     -
     - clk_core
     - the channel's event port, wired from the top's pins
   * - ``shot_start``, ``shot_level[2:0]``
     - in
     -
     - clk_core
     - one cycle after the top's pins
   * - ``cfg_commit``
     - in
     - 1
     - clk_h phase
     - load ``cfg_*`` into the pending set
   * - ``cfg_window``, ``cfg_pixel_mask``, ``cfg_dead_bins``, ``cfg_frame_len``
     - in
     - 12, 8, 4, 13
     - clk_h phase
     - configuration, stable while ``cfg_commit`` is high
   * - ``hs_valid``, ``hs_bin[8:0]``, ``hs_rate[15:0]``, ``hs_sat``,
       ``hs_level_sat[NUM_LEVELS-1:0]``, ``hs_last``
     - out
     -
     - clk_h phase
     - one merged bin per clk_h cycle, bins 0 to 511 in order without gaps,
       ``hs_last`` with bin 511
   * - ``st_pixel_events[127:0]``, ``st_dropped_events[15:0]``,
       ``st_dropped_shots[3:0]``, ``st_shots[4*NUM_LEVELS-1:0]``,
       ``st_frame_last``
     - out
     -
     - clk_h phase
     - the sub-frame's counts, from the first bin of its readout until the
       next readout starts
