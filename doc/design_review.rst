Design review
=============

The plan was reviewed against the statement of work from outside its design,
with concrete cases worked through it and its budgets recomputed. R1 to R9 come
from the review of the first plan and S1 to S5 from a second review of the
revised plan. Every case was held, and the fix stands in *MIASTKO-LLRF
specification* and *Interface and programming model*. F1 to F4 were found
later, in testing, synthesis, layout and sign-off. P1 to P3 come from the
review of the changed clock plan of release 1.2 (section Power of the
specification), before it was built. D1 to D4 come from the review of the
four-channel derivative's plan (section Four-channel derivative of the
specification), before it was built. Each case names the
testbench run or flow run that covers it. The testbench runs named below pass
on the RTL and on the synthesized and final netlists in the sign-off of run 19,
and again in run 20, the release run, which reproduced every figure of run 19.
A case that nothing covers is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The rebase took the previous channel phase as the base, which already
       held the old offset. With the offset at 90 degrees and h switched from
       4 to 8, the drive stepped by 90 degrees at the switch and again at each
       later switch.
     - high
     - The base phase is the previous sample's phase less the old offset, so
       only a change of offset shows as a step.
     - testbench run ``+test=switch``: h switched with the offset kept
       and then changed, every drive sample around the switch against the
       reference model
   * - R2
     - All parameters were loaded on the strobe edge while a sample spans
       stages 3 to 6. Three samples in flight mixed old products with the new
       base, up to 190 degrees wrong, and the base pair stayed four samples
       apart, a lasting error of 4 h master steps.
     - high
     - The strobe, h and offset travel with their sample. M changes at the
       difference stage, h at multiply 1, and P and the offset at the
       channel-phase stage, all from the same sample.
     - testbench run ``+test=switch``: switches at several revolution
       frequencies, every drive sample and the frame's I/Q against the model
   * - R3
     - Demodulating sum and delta put seven multipliers in a channel, about
       8,700 cells against 6,000 and 48,000 in all. At 5 channels the shared
       CORDIC had 11 pairs a frame and needed 187 cycles against 128.
     - high
     - Each channel demodulates the beam sum alone. The radial detector forms
       the position from frame sums of delta times sum and of sum squared. The
       CORDIC turns one pair a channel, about 90 cycles at 5 channels, loop
       channel first. The estimates are restated per unit and the count is set
       at the first synthesis.
     - run 1, the first synthesis, and run 6, the frozen netlist. The cell
       count per unit in *MIASTKO-LLRF specification*, section Units, was
       measured again in run 19 (51,174 logic cells);
       testbench run ``+test=workload``, figure ``loop_update_cycles`` = 128.
       Open: the vectoring schedule at 5 channels rests on the hand figure in
       the specification, section Operation, because the block is built and
       simulated at 3
   * - R4
     - A machine-cycle-start event after word 300 of a 512-word load made a
       half-loaded program active. A swap between the two reads of one
       interpolation mixed entry i of one bank with entry i+1 of the other. A
       swap of both pairs when one was reloaded made a stale phase table
       active.
     - high
     - Loads go to the shadow bank and a register write commits it. The event
       swaps committed pairs only, between interpolations. An uncommitted pair
       keeps its bank and sets its kept bit.
     - testbench run ``+test=banks``: event during a load, with an
       uncommitted shadow, and at every cycle offset of an interpolation
   * - R5
     - A link reset during a table load left the parser expecting 11 more
       words, so the next write, event and B-train samples went into the table.
       A core reset during a status packet left the link two words short and
       the host misparsed from then on.
     - medium
     - FIFO words carry a start-of-packet bit. A reset clears the parser
       through a synchronized copy, and both ends drop words up to the next
       start of packet. S1 refines the link side.
     - testbench runs ``+test=reset_core`` and ``+test=reset_link``: each
       reset alone in mid-packet in both directions at 256 ns, then a packet in
       the first cycle after it
   * - R6
     - A host sending 12 reads before draining replies filled the outbound
       FIFO. The in-order decoder stalled, the inbound FIFO filled, and B-train
       samples and events behind the reads froze. Error packets for refused
       loads could fill the outbound FIFO as well.
     - medium
     - Reads wait in a read queue of 4, and only a full queue holds up the
       decoder. Refusals set sticky bits and send no packet. The host keeps at
       most 4 reads outstanding.
     - testbench run ``+test=backpressure``: ``link_out_ready`` held low
       while samples, events and writes take effect, then a read burst beyond
       the queue held off without loss
   * - R7
     - The reset synchronizer flops were in the scan chains. During shift the
       first 0 that reached the second stage cleared the whole domain, chains
       included.
     - medium
     - In test mode the synchronizers and the reset copies pass the pin reset
       straight through, and the tester holds the resets inactive in shift.
     - scan shift simulation through all 8 chains of the final netlist (run
       19); sign-off crossing check in ``func`` and ``func_fresh`` (run 19)
   * - R8
     - A 9-bit index gave 512 intervals where 512 breakpoints bound 511. Index
       511 with fraction 0.5 read entry 0 as its neighbour, and a 1.4 MHz
       program gave 0.8 MHz.
     - medium
     - The index selects one of 511 intervals. S2 corrects the top end.
     - testbench run ``+test=program``: B-field samples in the last
       interval and at full scale
   * - R9
     - The plan took the frequency program to be faster than the link.
       Single-word samples at 62.5 M/s exceed the one sample every two core
       cycles (57.5 M/s) that it accepts, and would fill the inbound FIFO in
       1.6 us.
     - low
     - A B-train packet is two words, so samples arrive at 31.25 M/s at most.
     - testbench run ``+test=program``: back-to-back B-train packets at
       the full link rate, ``link_in_ready`` never held low by the frequency
       program
   * - S1
     - After a core reset in mid-packet the link could not find the next start
       of packet, because the framer that sets the start-of-packet bit was
       cleared with the core.
     - high
     - On a core reset alone ``link_port`` keeps its word counts, drops the rest
       of a cut inbound packet and pads a cut status packet. A link reset
       restarts framing at both ends.
     - testbench run ``+test=reset_core``: core reset alone during an
       inbound packet and during a status packet, then a packet in the first
       cycle after it
   * - S2
     - At the top of the B-field range the frequency fell back by a whole
       interval. Index 511 was clamped to interval 510 with fraction 0, which
       gives breakpoint 510.
     - medium
     - Past the last interval the output is breakpoint 511 itself.
     - testbench run ``+test=program``: samples at index 511 and at full
       scale
   * - S3
     - A reset of one domain could make the running domain act on a stale FIFO
       word. The pointer and the reset copy crossed through separate
       synchronizers, and the copy asserted asynchronously in the running
       domain, so the cleared pointer could arrive first.
     - high
     - The copy's assertion is synchronized too. The running side stops its
       reads and its parser first, the pointers clear after, and that time is
       counted in the minimum reset length.
     - testbench runs ``+test=reset_link`` and ``+test=reset_both``: resets
       at 256 ns in every cycle of a FIFO transfer, from random start states;
       sign-off crossing check (run 19)
   * - S4
     - The sequencer did not restart when a machine cycle was repeated without
       a new phase table.
     - medium
     - The sequencer restarts from record 0 of the active bank at every
       machine-cycle-start event.
     - testbench run ``+test=switch``: two events with no commit between
       them, switch times after the second checked
   * - S5
     - A stopped channel's drive sample was undefined while ``drv_valid``,
       common to all channels, stayed high.
     - medium
     - A stopped channel drives zero and ``drv_valid`` is unaffected. Its
       phase keeps running and it takes every switch.
     - testbench run ``+test=switch``: a channel stopped across a switch
       and started again, zero while stopped, phase continuous after
   * - F1
     - Found in testing. A channel started by a write decoded right behind
       its table load drove one stale word, because the last write took the
       single-port SRAM in the cycle that sample read it.
     - medium
     - The displaced read travels down the pipeline and zeroes its sample as
       a stop does, so a start shows zero and then the loaded table.
     - testbench run ``+test=switch``, which fails on the RTL before the fix
   * - F2
     - Found at placement. The radial detector's squarer, fed straight from the
       front-end input register that also feeds every channel, took 10 ns
       (run 2).
     - high
     - A local copy of the samples beside the detector, and both products in
       two halves of the sum, one cycle later inside the loop schedule.
     - run 3, placed worst slack -0.224 ns; sign-off of run 19, the radial
       detector's worst setup slack +0.99 ns at the slow corner with aging
   * - F3
     - Found at the first synthesis. No accepted channel count comes near the
       33,000 cells of the statement of work: 51,361 at 3 and 60,552 at 4.
     - medium
     - Built at 3 channels, the nearest count. The planned size is the
       measured count of the frozen netlist, 51,178 logic cells, with the
       estimate and the count of each unit side by side. The design is neither
       padded nor cut.
     - run 1 (first synthesis) and run 6 (frozen netlist); *MIASTKO-LLRF
       specification*, section Units
   * - F4
     - Found at sign-off. Channel 0 missed setup by 2.34 ns at the slow corner
       from ``offset_step`` to ``channel_phase``, through the 16-bit rebase
       add, the select and the 32-bit add in one stage (run 8).
     - high
     - ``channel_phase_next`` is one carry-save sum of the product, the
       selected phase and the shifted offset step, then one 32-bit add. The
       value modulo 2^32, the cycles and the ports are unchanged.
     - testbench run ``+test=switch``; setup slack of run 19 at the slow
       corner with aging, on the sign-off's parasitics: +4.28 ns from
       ``offset_step`` to ``channel_phase`` of channel 0, and +0.89 ns on the
       worst path into ``channel_phase`` (channel 1, from ``switch_stage[5]``)
   * - P1
     - Trees of ``sg13g2_buf_4`` clock the registers about 0.3 ns later while
       the SRAM taps stay early, so every SRAM address, enable and write pin
       loses that much setup. Channel 2's write enable, 2.8 mm from
       ``table_code`` in ``cfg_regs`` through 21 repeaters, fell from +0.189
       to -0.128 ns at the tree stage, and the new read enable adds a gate and
       the larger setup of ``A_MEN`` (0.32 to 0.97 ns) to that path.
     - medium
     - Each SRAM clock pin sits behind a ``sg13g2_dlygate4sd1_1``, which gives
       the address side back about 0.27 ns from the read side.
     - sign-off ``slack`` on run 26's routed database: 72 of 72 items pass,
       the path from ``table_code[3]`` to channel 2's table at +0.471 ns at
       the slow corner with aging, the block's worst at +0.450 ns (in
       ``loop_ctrl``); to be measured again in the release run
   * - P2
     - With trees of ``sg13g2_buf_4`` the worst clock pins reached 0.136 ns at
       typical before routing, against the sign-off's 150 ps.
     - medium
     - A tree buffer with a load pin over 0.15 ns at slow after the tree is
       built becomes a ``sg13g2_buf_8``.
     - sign-off ``clocks`` on run 26's routed database: 32 of 32 items pass,
       clock pin slew 95.7 ps at typical, port skew 0.128 ns; to be measured
       again in the release run
   * - P3
     - The changed plan said that every gated group resets to 0, but 400 of
       the 718 gated flip-flops of ``cfg_regs`` have no reset.
     - low
     - The specification says so. They had none before either and are read
       only behind valid bits that reset.
     - ``scripts/xcheck.sh`` (no control output unknown after reset) and
       ``scripts/lockstep.sh`` from a start of ones
   * - D1
     - The broadcast hop was measured between slice middles (1,435 um from
       the centre's middle to channel 3's). Release 1.2's placer put the
       phase-bus root 13 um inside the centre slice's west edge, and at 4
       channels the hop from there to channel 3's input registers would be
       about 1,750 um, 35% longer than any closed so far. The table-load path
       from ``cfg_regs`` to the farthest table grows from about 2,800 to
       3,100 um.
     - medium
     - The phase-bus root stands in an exclusive fence in the middle of the
       centre slice (``PHASE_BUS_HOLD_UM``), about 1,060 um from both end
       channels' fences. The broadcast and table-load slacks are read at the
       first placement.
     - run 38 at placement: longest placed broadcast hop 1,263 um, broadcast
       setup slack +6.12 to +6.58 ns on channels 0 to 3, table load to
       channel 3's table +2.44 ns at the slow corner with aging
       (``runs/place_4ch_run38.txt``); the floorplan check holds the fence
       across the centre slice's middle and the phase bus inside it
   * - D2
     - The wrapper moves every register one instance deeper. Included by the
       derivative, the 3-channel shared settings name crossings
       (``u_core_reset_sync.capture``, ``u_inbound_fifo.read_gray`` and
       others) that match nothing, name the 3-channel design file, and hold a
       power goal of 59.5 mW that fails at about 59.6 mW. The floorplan
       figures script stops with no broadcast root register.
     - medium
     - The derivative has its own shared settings
       (``signoff/miastko_llrf_4ch.common.toml``) with the crossings under
       ``u_llrf``, its own design file and no power goal. The scripts that
       find cells by name take the top instance prefix as a setting.
     - ``crossings`` passed 9 of 9 items in the derivative's sign-off (run
       38), after its modes were given the derivative's ``TIGHTEN_DIR``; the
       floorplan figures script on the derivative's databases (run 38)
   * - D3
     - The slice widths overran the core by 37 um: 310 + 4 x 555 + 1,205 =
       3,735 um against a core 3,698 um wide.
     - low
     - The floorplan script derives the widths from the channel count with
       the equal-density rule, and the specification quotes its figures.
     - run 38's floorplan: 308.64, 4 x 546.24 and 1,207.68 um in a core
       3,701.28 um wide, each slice at 48.4% of its free rows; clock entry
       152.88 um east of the core's middle, front-end gap 231.84 um; floorplan
       check passed at the legal level
   * - D4
     - The cell and flip-flop estimate mixed two netlists (the frozen
       netlist's 51,178 cells and 921 flip-flops a channel against release
       1.2's 49,218 and 955), and gave 7,150 flip-flops with chains of 990,
       which disagree with each other.
     - low
     - About 59,800 logic cells and 7,375 flip-flops: the fourth channel and
       83 shared registers; seven core chains of about 1,005.
     - run 38's synthesis, 59,905 logic cells and 7,375 flip-flops
       (``runs/synth_units_4ch_run38.txt``); its stitch, seven core chains of
       1,004 or 1,005 flip-flops and one of 341

Checked and found sound
-----------------------

The reviews also checked these and found them sound. The hand figures were
then measured as the table gives.

.. list-table::
   :header-rows: 1

   * - item
     - hand figure
     - measured
   * - latency from master phase to drive
     - 11 cycles, limit 12, equal on every channel
     - 11 on every channel, ``+test=workload`` (run 19)
   * - switch cycle
     - equal on every channel
     - ``+test=switch`` (run 19)
   * - harmonic product and quadrant mapping
     - exact modulo 2^32, no mirrored address
     - every drive sample checked against the reference model in
       ``+test=switch`` and ``+test=workload`` (run 19)
   * - interpolation error
     - about 0.6 LSB
     - worst +2.05 LSB, root mean square 0.69 LSB, over every address and
       fraction of the model's arithmetic, which the testbench holds the RTL
       to (``model/interpolation_error.py``, bound 2.2 LSB). The hand figure
       is the curvature term alone. The truncated product and the table's
       rounding add up to 1.5 LSB more
   * - 512x32 read at about 7.1 ns
     - 1.1 to 1.3 ns left
     - setup slack +1.52 ns at the slow corner with aging, from program bank
       0 to ``bank0_word`` (run 19 sign-off)
   * - 48-bit accumulator
     - about 3.5 ns
     - setup slack +2.56 ns at the slow corner with aging, ``master_phase``
       bit 1 to bit 47 (run 19 sign-off)
   * - broadcast hop
     - about 1.5 mm
     - 1,542.5 um between slice middles. As placed, 2,041 um from the root
       register of master phase bit 21 to channel 2's input register, and
       every broadcast path meets setup with at least 6.38 ns to spare (run 19)
   * - port budgets
     - as in the specification
     - sign-off ``sdc``, ``constrained`` and port skew pass (run 19)
   * - pins per edge
     - 29 north, 67 south, 70 west and 18 east at 4 channels
     - 29 north, 51 south, 70 west and 18 east at 3 channels, 168 in all
       (run 19)
   * - SRAM orientation towards the logic
     - pins facing the logic they serve
     - tables and phase tables R0, program banks MX (run 19)
   * - clock spine slew
     - within 0.3 ns
     - no clock pin over 0.3 ns, worst 0.198 ns at the slow corner (run 19,
       transitions check)
   * - IR drop in the rails at a 75 um TopMetal1 pitch
     - within half the limit
     - 0.14% (1.68 mV) worst, on ``VDD`` (run 19 sign-off)
