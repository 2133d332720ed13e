Remosaic engine interface
=========================

The engine takes a quad-Bayer sample stream and configuration packets on one
AXI4-Stream input and gives a Bayer sample stream and status packets on one
AXI4-Stream output. Both run on ``core_clk`` and move one beat per cycle. The
arithmetic, the window and the timing behind these ports are given in the
specification (doc/plan.rst).

Ports
-----

=================  ====  =====  ======  ========================================================
Port               Dir   Width  Edge    Description
=================  ====  =====  ======  ========================================================
``s_axis_tdata``   in    16     west    sample in bits 9:0, or packet data
``s_axis_tuser``   in    2      west    start of frame (bit 0), configuration (bit 1)
``s_axis_tlast``   in    1      west    last sample of a line, or last beat of a packet
``s_axis_tvalid``  in    1      west
``s_axis_tready``  out   1      west
``m_axis_tdata``   out   16     east    sample in bits 9:0 (bits 15:10 zero), or status data
``m_axis_tuser``   out   2      east    start of frame (bit 0), status (bit 1)
``m_axis_tlast``   out   1      east    last sample of a line, or last beat of a packet
``m_axis_tvalid``  out   1      east
``m_axis_tready``  in    1      east
``core_clk``       in    1      south   core clock, 714 ps
``core_rst_n``     in    1      south   reset, active low, asynchronous at the pin
``scan_clk``       in    1      south   scan shift clock, 10 ns
``scan_mode``      in    1      south   selects ``scan_clk``; 0 in functional mode
``scan_en``        in    1      south   scan shift enable; 0 in functional mode
``scan_in``        in    16     south   chain inputs
``scan_out``       out   16     south   chain outputs, 0 while ``scan_mode`` is low
=================  ====  =====  ======  ========================================================

Every functional port is registered inside the block. A transfer takes place
in a cycle in which both valid and ready are high.

Input stream
------------

A beat with ``s_axis_tuser[1]`` low is a sample beat. ``s_axis_tuser[0]``
marks the first sample of a frame and ``s_axis_tlast`` the last sample of each
line. A well-formed frame is H lines of W samples, with the start-of-frame
flag on the first sample only and ``s_axis_tlast`` on sample W-1 of every
line. Lines may follow each other with no gap. After the last sample of a
frame the source must leave at least 3W + 32 cycles before its next beat,
because the engine then computes the last three output lines with
``s_axis_tready`` low (see Flow control). A shorter gap only delays the next
beat.

A beat with ``s_axis_tuser[1]`` high is a configuration beat, whatever
``s_axis_tuser[0]`` holds. Configuration beats form packets that end with
``s_axis_tlast``. A sample beat that arrives before a packet's last beat ends
the packet as if the beat before it had been the last. The packet is then
answered as usual and the sample beat is handled after it.

Output stream
-------------

For each frame the engine emits H lines of W samples, with
``m_axis_tuser[0]`` on the first sample and ``m_axis_tlast`` on sample W-1 of
every line. A frame that ends early has fewer lines (see Malformed input).
Status packets have ``m_axis_tuser[1]`` high and ``m_axis_tuser[0]`` low on
every beat, and ``m_axis_tlast`` on the last. The link layer may hold
``m_axis_tready`` low for any time. The engine then holds the output and,
once 28 samples and status beats are in flight, stops taking input.

Flow control
------------

A sample is in flight from its transfer at ``s_axis`` until its output sample
is transferred at ``m_axis``. Pad samples and the shifts of the drain and the
flush are counted in the same way (specification, "Credits"). A status packet
leaves ahead of every waiting sample, so each of its 9 beats is in flight too,
from its request until the beat is transferred. The engine requests a frame's
status packet 2 cycles after the frame's last output sample is transferred,
and a configuration packet's once the packet is handled, so at a request only
the beats held in the input stage can be in flight. While a frame is active
and no line is being padded, ``s_axis_tready`` in cycle n is high only while
fewer than C = 28 samples and status beats are in flight, and it is high
whenever fewer than 28 would be in flight with every beat transferred at
``m_axis`` up to cycle n - 2 counted as gone. The credit of a beat transferred
in cycle k therefore reaches ``s_axis_tready`` in cycle k + 2 at the latest.
Both the credit count and ``s_axis_tready`` are registered, which gives these
two cycles, and the cycle is a property of the interface so that a source can
size its buffer for link stalls on it.

``s_axis_tready`` is registered, so one more beat can be transferred after
the beat that ends a frame, ends a line short or ends a frame early. It waits
in the input stage until the flush, the padding or the early end is over. That
beat comes in the next cycle, unless the ending beat itself waited in the
input stage, as it can at or behind a start of frame that waits for a packet
to be answered.

For example, in the middle of a line with 28 samples in flight and a sample
offered in every cycle, an output sample taken in cycle 100 raises
``s_axis_tready`` by cycle 102, and the sample offered then is taken. If the
link layer holds ``m_axis_tready`` low while the status packet of a
configuration packet waits, the frame behind it has at most 19 samples in
flight until the status beats leave.

Configuration packet
--------------------

The first beat of a packet is a header. Bits 15:12 must be 0xC and bits 11:0
give the start address A. Data beat i (from 1) writes the register at address
A + i - 1. Beats past address 0xFFF write nothing. A packet may hold any
number of data beats, none included.

Registers
~~~~~~~~~

Every register is 16 bits wide on the packet and keeps only its field. A write
to an address that is not listed, or to an offset entry k >= K, is ignored.
There is no read-back. The status packet reports K. Addresses that are not
listed are reserved and must be written as 0 or not at all. Release 1.0
ignores 0x004, and release 1.1 takes bit 0 of it as ``BYPASS``, so a stream
that writes an odd value there would put release 1.1 into bypass mode.

=====================  =================  =====  ==========  =================================================
Address                Name               Field  Reset       Meaning
=====================  =================  =====  ==========  =================================================
0x000                  ``WIDTH``          13:0   8192        W, rounded down to a multiple of 4, then limited to 96..8192
0x001                  ``HEIGHT``         13:0   6144        H, limited to 8..16383
0x002                  ``FEATURE_SHIFT``  3:0    0           feature shift F
0x003                  ``SCORE_SHIFT``    3:0    0           score shift G
0x004                  ``MODE``           0      0           ``BYPASS``: 1 passes the input mosaic through (release 1.1)
0x010 + 16q + 4i + t   ``WEIGHT``         7:0    0           signed weight of plane q, feature i, tap t
0x060 + d              ``EXP``            7:0    0           exponent table entry d (0 to 15)
0x100 + 32p + k        ``OFFSET``         6:0    0           offset entry k of phase p: enable (6), dy+3 (5:3), dx+3 (2:0)
=====================  =================  =====  ==========  =================================================

The planes q are 0 = R, 1 = Gr, 2 = Gb and 3 = B, and the taps t are 0 =
sample, 1 = west, 2 = north and 3 = north-west. For example the packet
0xC060, 0x00FF, 0x00B4 writes 255 to exponent entry 0 and 180 to entry 1.

Bypass mode (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that starts with ``BYPASS`` set runs in bypass mode. Output sample
(r, c) is then input sample (r, c) in bits 9:0, with bits 15:10 zero, and the
weights, offsets, exponent table and shifts do not affect it. A pad sample of
a repaired short line comes out as 0. Everything else is as in the normal
mode: the geometry, the flags, the repairs of malformed input, the counters,
the status packets apart from bit 11 of beat 0, flow control, reset and the
credits. Each output sample
leaves in the cycle in which it would leave in the normal mode, so latency and
line timing at ``m_axis`` are the same. Bypass serves bring-up and
characterisation of the sensor and a fallback of the camera that needs no
learned weights.

The release 1.0 engine has no ``MODE`` register. It ignores a write to 0x004
and always runs in the normal mode.

Status packet
-------------

A status packet has 9 beats. The counters are 16 bits, stop at 65535 and are
cleared only by reset.

====  ==========================================================================
Beat  Content
====  ==========================================================================
0     0x5000, plus 1 for a frame end or 2 for an accepted configuration packet, plus 4 if the frame ended early,
      plus 0x0800 if ``BYPASS`` was set (release 1.1)
1     K
2     frames ended since reset
3     output lines of the last frame that ended (0 before the first)
4     short lines
5     long lines
6     dropped sample beats
7     frames ended early
8     rejected configuration packets
====  ==========================================================================

One status packet is sent after every frame and one after every accepted
configuration packet, including one with a bad header. The status packet that
answers a rejected packet already counts it in beat 8. A status packet
carries the counters as they were in the cycle in which it was requested, so
beats dropped while it waits or is sent count in the next one.

Bit 11 of beat 0 is also taken in the cycle of the request. A frame's status
packet therefore shows the mode in which that frame ran. The status packet
that answers a configuration packet shows ``BYPASS`` as it stands after the
packet's writes, and one that answers a rejected packet shows it unchanged. A
later packet or a reset can still change the mode before the next frame.

Frames and configuration
------------------------

The engine is idle, active (receiving a frame) or in the flush. Configuration
packets are accepted only while it is idle, and the registers they write take
effect from the next frame. A sample beat with the start-of-frame flag starts
a frame only while the engine is idle. A frame is active from the cycle in
which the engine takes its start of frame.

A start of frame transferred fewer than 4 cycles after a packet's last beat
waits until the packet is answered, with ``s_axis_tready`` low for up to 3
cycles. After a frame the engine is idle 3 cycles after the frame's last
output sample is transferred, once no earlier status packet is waiting or
being sent.

Where requests meet
-------------------

=============================================  ==============================================================================
Requests                                       Outcome
=============================================  ==============================================================================
status packet and output samples               A frame's status packet is sent after the frame's last sample and before any
                                               sample of a later frame. A status packet never starts inside an output line.
status packet and configuration packet         A packet header is handled only when no earlier status packet is waiting or
                                               being sent, so configuration packets are answered in order. Until then the
                                               header and at most one beat behind it wait in the input stage.
configuration beat and an active frame         The frame ends early (below), then the packet is accepted.
configuration beat and the flush               The beat waits in the input stage until the engine is idle (Flow control).
start of frame and an active frame             The frame ends early (below), then the beat starts the next frame.
start of frame and the flush                   The beat waits until the engine is idle, then starts the frame.
``MODE`` write and an active frame (1.1)       The configuration beat ends the frame early, as above. The ended frame, its
                                               samples and its status packet keep the old mode, and the write applies from
                                               the next frame.
``MODE`` write and the flush (1.1)             The beat waits until the engine is idle. The frame finishes in its own mode,
                                               and its status packet shows that mode.
reset and any transfer                         See Reset. A packet or frame cut by reset is lost and no status is sent for it.
=============================================  ==============================================================================

Malformed input
---------------

Every repair keeps the output frame's geometry, and none stalls the input for
more than one line time plus the flush.

==========================================  ====================================================================  =======================
Case                                        Outcome                                                               Counter
==========================================  ====================================================================  =======================
sample beat while idle, without the flag    dropped                                                               dropped sample beats
``s_axis_tlast`` before sample W-1          the line is padded with zero samples to W samples (Flow control)      short lines
no ``s_axis_tlast`` on sample W-1           the line ends there, and the following sample beats are dropped up    long lines (once),
                                            to and including one with ``s_axis_tlast``                            dropped sample beats
start of frame while a frame is active      the current line, if started, is padded, the drain is completed and   frames ended early
                                            the frame ends after the output line in progress
configuration beat while a frame is active  as for a start of frame, then the packet is accepted                  frames ended early
header without 0xC in bits 15:12            the packet is dropped up to its last beat and answered with status    rejected packets
==========================================  ====================================================================  =======================

A start-of-frame or configuration beat ends a discard of a long line and is
then handled as in the table. A frame that ends early while line r is
incomplete emits output lines 0 to r-3. One that ends at the boundary before
line r emits lines 0 to r-4, so a frame cut within its first three lines emits
no sample at all. Its status packet still follows.

Reset
-----

``core_rst_n`` low for at least 4 cycles of ``core_clk``, with the clock
running, resets the engine. There is one reset and one functional clock.
Within 3 cycles of the pin's fall ``s_axis_tready`` and ``m_axis_tvalid`` go
low, and they stay low until 5 cycles after the pin rises. A beat offered in
that first cycle is taken normally. After reset the configuration holds its
reset values (``BYPASS`` 0 in release 1.1), the counters are 0 and the engine is idle. Samples and packets
in flight when the reset came are lost, and a status packet that was being
sent stops at once.
