Design review
=============

The plan of the remosaic engine was reviewed against the block owner's
requirements before any design work. The review worked concrete cases through
the plan and kept only faults that it could show. A second reading of the plan
added three cases (DR-15 to DR-17).
The table keeps each failing case, the fix that the specification
(doc/plan.rst, doc/interface.rst) now carries, and the test or run that covers
it. A run named ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - After power-up or a scan shift, a minimum-length reset with no packet
       leaves gated configuration banks, counters and FIFO pointers at X or at
       the shifted pattern, so ``m_axis_tvalid`` is X.
     - Every clock gate's enable includes the reset, the minimum length covers
       the gate's cycle, and ready and valid are released last.
     - Four-state reset check (scripts/xcheck), ``test=reset_mid``, and the
       clock-gate check, which requires every gate to pulse in each reset
       cycle (``make gating-check``, testbench README, "Clock-gate check").
   * - DR-2
     - serious
     - ``m_axis_tready`` low for 10 cycles mid-frame with the source always
       valid. The FIFO stays full and every later sample waits as many cycles
       as there are credits, which could exceed 32.
     - At most 28 samples and status beats in flight, a 25-cycle pipeline,
       and credits taken by the flush and drain shifts and by the 9 beats of
       a requested status packet, which leaves ahead of every waiting sample.
       The worst latency is 31 cycles.
     - ``test=stall`` checks the latency of every sample against 32, the flush
       samples after a stall included, largest 29 (run
       ``bench-flush-released``). The bypass block's copy of the bench
       reaches 31 in its stall runs (run ``bypass-bench-flush``).
       ``test=status_wait`` holds ``m_axis_tready`` low for 2,000 cycles
       behind the status packet of a configuration packet and behind that of
       a frame, each with the next frame admitted, and checks that status
       beats take credits, largest latency 29 in both modes (run
       ``bench-status-credits``). Before status beats took credits it failed
       at 33 to 37 (run ``bench-status-wait``).
   * - DR-3
     - serious
     - W = 24 with no blanking: word 0 of line r is read for line r+1 before
       its write has landed, so the first features of the line are wrong.
     - Smallest W raised to 96, and a word of line r is read for line r+1 only
       after its write.
     - ``test=status_wait``, whose case opens with the ``small_w`` stream
       (W = 96, no horizontal blanking), against the model.
   * - DR-4
     - serious
     - A 10 um pin channel of a north-row pair would have to hold 532 launch
       registers in rows too short for taps, so placement and the tap rule
       fail.
     - Channels carry pin escape only and hold no cells. Launch registers sit
       at the channel mouths, and taps are placed by script beside macros.
     - ``signoff run --early`` on the placed design (taps) and the floorplan
       check in CI (keep-outs).
   * - DR-5
     - serious
     - The kit update swaps SLVT flops to LVT (17 to 20 ps each) and adds 12%
       wire capacitance, more than the slack that the plan kept.
     - Flops and clock buffers are LVT, SLVT logic only where timing needs it,
       at least 35 ps of setup slack kept, and a trial of the update on the
       first routed database sets the final margin.
     - Trial of the update on the first routed database, run ``kit-trial-1``
       in runs/: 12% more wire capacitance costs 21 ps of setup and 16 ps of
       insertion at SS, and 2,015 xp33 instances of 14 functions need a remap.
       The frozen layout then kept +43.8 ps (run ``signoff-k8-6``), and the
       ECO of run ``kit-eco-k8-6`` left 0 banned instances with +10.1 ps of
       setup and 326.4 ps of insertion at SS on the updated wires.
   * - DR-6
     - serious
     - An own trunk with many clock gates left gated branches unbalanced,
       84 ps of skew against the 60 ps limit.
     - Gates at one level at the leaf clusters, every gated net listed to the
       tree builder with a bounded skew, insertion and skew measured per tap.
     - Insertion and skew script after the tree and on the final layout. Run
       ``final-k8-6``: 314.7 ps and 42.5 ps at SS, 211.4 ps and 36.2 ps at FF.
       On sign-off's extraction of the same layout (run ``clock-rcx``):
       321.4 ps and 44.1 ps at SS, 216.4 ps and 36.4 ps at FF.
   * - DR-7
     - serious
     - Sparse M5 to M7 straps over a band of about 1.5 W/mm2 exceed the 3%
       static drop.
     - Fine M5 and M6 straps over the band, M7 to M9 mesh, an early drop run on
       the workload's power with feed points that model the parent's bumps.
     - Early drop estimate at placement (0.69%), then the sign-off drop check
       on the workload's power with feed points under a 50 um bump grid: 2.67%
       (16.8 mV) in run ``signoff-k8-6``.
   * - DR-8
     - serious
     - A 64 x 16 frame with three line times of blanking: the flush needs
       3W + 3 shifts, so the next start of frame waits and the throughput
       figure reads 996.
     - A minimum vertical blanking of 3W + 32 cycles, and the figure taken over
       the frame's lines.
     - ``test=workload`` honours the blanking and prints
       ``FIGURE samples_per_kcycle``. The bench also requires
       ``s_axis_tready`` high again by 3W + 33 cycles after the last sample of
       each frame while the link layer is ready, 4W + 33 after a padded last
       line or an early end: 26 frame ends in 8 of the 12 released runs,
       latest at 3W + 31 (run ``bench-flush-released``).
   * - DR-9
     - minor
     - A delay-mapped 49:1 select and four INT8 multipliers may cost about
       5,000 cells a candidate, about 107,000 at K = 16.
     - The first synthesis counts cells at K = 16 and K = 8, and K is set from
       the count.
     - Both synthesis counts in runs/.
   * - DR-10
     - minor
     - The kit's macro models OR a write into the old word and blank the read
       data after an edge with the enable low, so line rotation reads the OR of
       two lines.
     - Own models with the macros' names behind the wrappers, and read data
       captured on the edge after the read.
     - Every testbench run, which uses the own models.
   * - DR-11
     - minor
     - A minimum-length reset: ``s_axis_tready`` stays high until the
       synchronized reset arrives, and units with different fan-out depths
       leave reset apart.
     - Reset timing given from the pin, equal fan-out depth, ready released
       after the last unit.
     - ``test=reset_mid`` with 4-cycle resets and a transfer in the first cycle
       after release.
   * - DR-12
     - minor
     - First frame after power-up: masked candidates from unwritten SRAM are X,
       and weight 0 times X is X in four-state simulation.
     - Invalid candidates' samples and features forced to zero at the select
       stage.
     - Four-state reset check (scripts/xcheck), first frame after power-up.
   * - DR-13
     - minor
     - ``core_rst_n`` held to the 290 ps port budget, and ``scan_en`` held at 1
       in the flow, which hides shift hold at gated flops.
     - Reset bounded as an asynchronous input, ``scan_en`` left free in the
       flow's constraints, no chain ending on the synchronizer's first stage.
     - ``signoff run --early`` in CI. Hold in mode ``shift`` at SS, TT and FF
       in the whole sign-off run ``signoff-k8-6`` (+3.5 ps at FF).
   * - DR-14
     - minor
     - An early start of frame after line 3 would force padding of up to
       (H-3) x W samples with the input stalled.
     - An early start of frame ends the frame after the output line in
       progress, and the status packet flags it.
     - ``test=malformed_frames``.
   * - DR-15
     - serious
     - Sample 0 of the next line arrives right after sample W-1 and the source
       then pauses for 100 cycles. Centres W-2 and W-1 wait for input and leave
       long after 32 cycles, or a plain self-shift puts an empty column
       between samples 0 and 1.
     - Self-shifts whenever a drain shift is owed and no sample is ready. A
       held self-shift moves only the finished line's columns and keeps the
       next line's first one or two columns in place.
     - ``test=pause``.
   * - DR-16
     - serious
     - H is left at 6144 while the source sends 3072-line frames. A packet in
       the blanking that sets H = 3072 arrives while the engine still waits
       for lines, so it is discarded, and only a reset recovers.
     - A configuration beat while a frame is active ends that frame early
       (as an early start of frame does), and the packet is then accepted.
     - ``test=malformed_frames``.
   * - DR-17
     - serious
     - With rising-edge flops first in a chain, the first falling-edge flop
       copies the last rising-edge flop's new bit in the same shift cycle, so
       each chain holds one bit less than its length and loses a captured
       value on unload.
     - Falling-edge flops first in every chain (nearest ``scan_in``) and
       rising-edge flops last.
     - Scan shift simulation (``make scan-shift``) with each chain's exact
       length and its own unload stream. All 16 chains pass on runs
       ``final-k8-6`` and ``kit-eco-k8-6``; on the netlist of ``final-k8-3``, which had no inverter
       at the end of odd chains, the ten odd chains failed as inverted.

Bypass mode (release 1.1)
-------------------------

The bypass change (specification and RTL patch) was reviewed by a reviewer
with no part in it, who had the requirements, the plan, the interface and the
patch. The review worked the mode switch through MODE writes between frames,
in a frame, in the flush, next to a reset and next to status packets, and
malformed input and link stalls in bypass. It simulated the released and the
patched RTL side by side, cycle by cycle, against its own model of the
repairs, and found no fault in the RTL. Its four findings are in the
documents.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - low
     - The plan said that both new registers are reset. The snapshot bit has
       no reset. It is X in the first reset cycle and takes 0 from ``MODE``
       in the second, because its gate opens during reset.
     - The plan now says so, and that the bit holds 0 from the second cycle
       of the minimum reset on.
     - Four-state reset check on the patched copy (``make bypass-xcheck``),
       ``test=bypass_reset``.
   * - DR-19
     - low
     - The interface said that the status of a configuration packet shows
       the mode of the next frame. A packet that sets ``BYPASS`` and a second
       that clears it before the frame, or a reset between them, make the
       next frame run in the normal mode after a status with bit 11 set.
       The bypass section also listed the status packets as unchanged.
     - The status shows ``BYPASS`` as it stands after the packet's writes,
       and the bypass section excepts bit 11 of beat 0.
     - ``test=bypass_modes`` (a rejected packet in bypass, then a packet
       that clears ``BYPASS``, then a normal frame), ``test=bypass_reset``.
   * - DR-20
     - low
     - The table of requests that meet let a header in once no earlier
       status packet was waiting to start. The RTL holds the header until
       that status has been sent (a 30-cycle link stall held a ``MODE``
       header from the status's beat 0 to its last beat). Bit 11 is right
       either way, because it is taken at the request.
     - The table says "waiting or being sent", as the RTL does since
       release 1.0.
     - The bench matches every status packet with its cause in every run.
       No run is built to stall the link during a status packet while a
       header waits.
   * - DR-21
     - low
     - Release 1.0 ignores writes to unlisted addresses and never asked for
       0 there. A release 1.0 stream with an odd value at 0x004 puts a
       release 1.1 engine into bypass. The released ``config`` case writes
       0xD7AE there, which is even by chance.
     - Unlisted addresses are reserved and must be written as 0 or not at
       all (interface specification, Registers, and the integration notes).
     - ``test=config`` on the patched copy, in ``make bypass-bench``.
   * - DR-22
     - serious
     - Sign-off's ``equiv`` compared the bypass netlist with the released
       synthesis carrying the same patch script as the layout ECO. A gate
       of that script on the wrong tap would sit in both netlists and pass,
       and the ``rtl`` check left 1,023 points to random cycles, so nothing
       proved the patch equal to the RTL change.
     - The bypass netlist and that synthesis are each proved against a
       synthesis of the patched RTL, register by register, and that
       synthesis against the patched RTL.
     - ``make bypass-equivalence`` in CI and ``make signoff`` (run
       ``proof-bypass-chain``); ``make bypass-equivalence-selftest`` fails
       the proof with one patch gate swapped.
