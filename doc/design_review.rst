Design review
=============

The swath deskew block tracks the scan mirror's angle from the encoder,
resamples eight detector rows onto a fixed angular grid with cubic Farrow
lanes, and sends each line of a ping-pong swath buffer to the compressor in
ground order. Its plan was reviewed before design work, and the specification
was reviewed again where it changed the plan's architecture, by working
concrete cases through it. Every fault that was shown with a failing case is
listed below with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The fraction was in pixel units, so at 2 columns per pixel the filter
       was evaluated 1/8 pixel off, and at 4 columns per pixel outside its
       window.
     - serious
     - The fraction is the pixel centre's position between the two columns
       around the crossing, from the reciprocal of the column step. The samples
       are those of columns j-2 to j+1 (specification, Fraction and Sample
       history).
     - speeds run (1.0, 0.8, 0.5 and 0.25 pitch per column, so one to four
       columns per pixel), with every pixel checked against the true angle of
       its centre.
   * - R2
     - Forward and reverse sweeps entered a pixel at opposite edges, so
       alternate swaths were one pixel apart.
     - serious
     - Every pixel is sampled at its centre, and the reverse grid is the anchor
       plus 1024 pitches (specification, Normalized angle).
     - fr_compare run: a forward and a reverse sweep over one scene, compared
       pixel for pixel.
   * - R3
     - The loop took up to two pixels per column, skipping addresses and
       finishing lines faster than the reader, so every other sweep dropped.
     - serious
     - A row takes at most one pixel per column, and a further step is a
       counted speed error without a write. The minimum sweep length is stated
       (see D1 and D16).
     - overspeed run (1.25 pitch per column, counter read over the ring,
       skipped pixels masked) and sustained run at one pitch per column with no
       speed error.
   * - R4
     - ``pixel_ready`` registered at its pin lost one word and sent the next
       twice after a one-cycle gap.
     - serious
     - ``pixel_ready`` acts on the output queue's head in the same cycle, and
       reads are issued against the registered occupancy (specification, Output
       queue).
     - stall run with random single-cycle and long ready gaps, every word
       checked once and in order. Port budget of pixel_ready in the func mode
       (sign-off timing, met in run r06).
   * - R5
     - One direction latch and a configuration switch at the sweep start made
       the reader reverse a forward swath and moved its last columns by the
       next sweep's offsets.
     - serious
     - A sweep keeps the configuration and direction of its own start, and each
       bank stores its direction, line base and written ranges (see D3 and D5).
     - alternate run: back-to-back sweeps of alternating direction, each
       started while the last one still writes, with a new configuration
       waiting each time.
   * - R6
     - ``scan_en`` was held by case analysis in both modes, so its net was
       never timed and shift hold was never repaired.
     - serious
     - The shift mode holds only ``test_mode``, and ``scan_en`` is timed there
       with a 16 ns input delay (see D18).
     - Sign-off timing in the shift mode (met in run r06, hold repaired on the
       scan_en tree).
       Scan shift check through all eight chains.
   * - R7
     - A core reset alone came back with imaging disabled, and a commit written
       during it was lost.
     - serious
     - The committed set stays in the ring domain and is sent again when the
       core leaves reset. STATUS shows core in reset and commit pending.
     - reset run: core reset alone in mid-sweep, during a commit, and with a
       commit written during it.
   * - R8
     - A sweep starting 100 pixels inside the grid left the loop 200 cycles
       behind and pixels 0 to 199 wrong.
     - serious
     - The loops are preset at every sweep start and at lock, and write nothing
       until they have caught up (specification, Preset).
     - short run: sweeps starting inside and past the grid, the first sweep
       before lock and after a core reset.
   * - R9
     - Metal1 rails could not reach TopMetal1, because a via stack's Metal5 pad
       does not fit between reserved tracks.
     - serious
     - Metal4 straps in the channels and strips, Metal5 straps centred in the
       slots, and TopMetal1 straps as the block pins (see D18).
     - Sign-off grid and IR drop checks, and the rule report on the routed
       block (both met in run r06).
   * - R10
     - No regular Metal5 track beside a reserved track keeps double spacing, so
       the horizontal clock trunk had no legal track.
     - serious
     - Horizontal clock wires run at slot centres, and the rule script measures
       clock spacing to the reserved tracks (see D18).
     - Rule report on the routed block: clock layers and clock spacing to the
       reserved tracks (met in run r06).
   * - R11
     - The regions gave 60% utilization, and the west strip's units filled it.
     - serious
     - The regions are sized from the units and again from the first synthesis
       before the outline is frozen (see D18).
     - Placement check in CI: utilization, outline ratio, macro rows and
       keep-outs. The region sizes are printed by the floorplan stage, not
       checked.
   * - R12
     - A 19 x 12 multiply and its add fit one slow-corner cycle only as a tree
       multiplier.
     - minor
     - A tree multiplier per stage, or two stages. With F = 16 the write
       pipeline has two spare stages, so at most two of its five multipliers
       may take two.
     - Placed timing at the slow corner (run r03). The swap at F = 16 is
       checked cycle by cycle in every run with pixel_ready high.
   * - R13
     - Sixteen macro clock pins were counted, but only eight are live.
     - minor
     - Text corrected.
     - None needed.
   * - S1
     - Row offsets in pixels were added to a fraction in column units, so at
       0.5 pitch per column a +0.5 pixel offset was sampled half a column
       wrong.
     - serious
     - Each offset becomes an angle, each row detects its own crossing, and the
       distance past the centre is converted by the reciprocal (specification,
       Row deskew and Address loop). Checked at 0.5 pitch per column.
     - speeds run: row offsets up to 7.7 pixels at 0.8, 0.5 and 0.25 pitch per
       column, pixels held to the true angle of their centres.
   * - S2
     - The angle jumped at each tick. At 0.8 pitch per column a 0.5% speed
       change moved one column by 2.4 pitches, and at 0.25 pitch per column the
       fraction wrapped.
     - serious
     - The angle is continuous at a tick and the correction goes into the
       velocity. The distance is clamped so that the fraction cannot wrap.
       Worked at 0.25 and 0.8 pitch per column with changes up to 1%, no skip
       and no wrap (see D1 for speeds near the limit).
     - speed_change run: a 0.5% speed change at a tick at 0.8 and at 0.25 pitch
       per column, no speed error and every pixel held to the ground profile.
   * - S3
     - The preset was out of date when the divider finished, leaving the loop
       12 pixels behind for the whole line.
     - serious
     - The preset is 16 pixels behind at a fixed 16 cycles, and the loop
       catches up without writing or counting. The run-in is stated (50 pixels,
       where the worst case needs 16).
     - short run: sweeps starting inside the grid at one pitch per column,
       first written pixels held to the ground profile.
   * - S4
     - A ring reset just before the core copied the configuration left old,
       cleared and metastable bits in the core.
     - serious
     - The committed copy has no reset and is written only by a commit.
       ``ring_rst_n`` clears the handshake and the valid flag (see D12).
     - reset run: a ring reset in each of ring cycles 0 to 7 of a configuration
       transfer, the core holding the old or the complete new set. Reset X
       check from all X.
   * - S5
     - The line number after a dropped sweep was undefined.
     - serious
     - The line base advances by eight at every accepted sweep start, dropped
       sweeps included, and is stored with the bank (see D15).
     - drop run: a sweep dropped while the compressor stalls, line bases 0, 8,
       24 and 32 after it.
   * - D1
     - The tick correction runs the tracker about twice the speed change faster
       than the mirror. A mirror at 0.995 pitch per column that speeds up by
       0.5% at a tick (to 0.99998) skips a pixel, and one at 0.99 with 1% skips
       three.
     - serious
     - The interface states the accepted speed as one pitch per column divided
       by one plus 2.5 times the largest relative speed change between ticks
       (0.975 pitch per column for 1%).
     - speed_change run: 0.9825 pitch per column raised by 0.5% and 0.965
       raised by 1% at a tick, no speed error and every pixel written. The
       same run from 0.995 skips a pixel in four rows, as the review found.
       The exact edge of the limit is not searched.
   * - D2
     - Count arithmetic did not wrap. A signed encoder count crossing zero gave
       a velocity of -22,069 counts a cycle, a grid across zero lost every
       pixel past it, and counts above 2^23 depended on whether the angle was
       read as signed.
     - serious
     - Angles are unsigned modulo 2^40. Count differences are signed 24-bit
       values, and the whole tick numerator
       (``N + D_C * 65536 - 40 * V(t0)``), ``u`` and ``u_r`` are signed
       40-bit values. The count may move at most 2^23 between ticks.
     - speed_change run: the encoder count wraps through 2^24 inside a grid
       whose anchor lies above 2^23, in both directions.
   * - D3
     - The new configuration became active in the sweep start column's loop
       cycle, after the column had formed its angle. With the anchor moved by
       312.5 pitches, the preset used the old anchor and pixels 0 to 245 of
       every row were lost.
     - serious
     - The set waiting in cycle 1 of the sweep start column becomes active and
       travels with the column. A set that arrives later waits for the next
       sweep start.
     - alternate run, with a configuration waiting at each sweep start. The RTL
       unit simulation of the front end landed a commit in each of cycles -3 to
       5 of a sweep start column.
   * - D4
     - A column needed an active sweep and a sweep start needed an accepted
       column, so no sweep could ever start.
     - minor
     - A sweep start column needs only the core out of reset and the spacing
       rule.
     - reset and short runs: the first sweep after every reset.
   * - D5
     - The last pixels of a sweep ended mid-grid are launched after the next
       sweep has claimed its bank, and their bank was not defined.
     - minor
     - A pixel is written to the bank of the sweep whose column stepped it.
     - alternate run: each sweep starts while the previous one still writes.
   * - D6
     - A sweep starting 0.2 pixel inside the grid with columns 20 cycles apart
       wrote pixel 0 with a sample of the previous sweep (weight -0.056). The
       last pixel of a sweep ended mid-grid used a sample of the next sweep.
     - minor
     - None. The history is not cleared at a sweep start, and the specification
       says so; in operation sweeps start and end outside the grid, and the
       interface gives the run-in needed before it.
     - short run: with a column every 20 cycles, a sweep starting 0.2 pixel
       inside the grid after a column of full-scale samples writes pixel 0
       with that sample, and its last pixel takes the next sweep's first
       sample, both equal to the model.
   * - D7
     - A stopped mirror was extrapolated for 65,535 cycles, so about 32 line
       times of invented pixels were written and sent before the error was
       counted. Loops stayed synced while unlocked and stepped on the next
       reload.
     - minor
     - None in this version. The stall is detected after 65,535 cycles without
       a tick and counted, and the interface states this; the loops become idle
       at the first column after the unlock.
     - ticks run: a mirror stopped for 66,000 cycles, the unlock, relock and
       preset.
   * - D8
     - A second sweep start within 16 cycles of the first let the first preset
       land in the second sweep.
     - minor
     - A sweep start cancels a preset in progress.
     - alternate run: a sweep started 4, 8 and 12 cycles after a start whose
       preset would find every row done writes all 1,024 pixels of every
       row.
   * - D9
     - The first cycle of a reciprocal computation was not defined, so a pixel
       written at its boundary differed by one cycle's reciprocal between model
       and RTL.
     - minor
     - A computation starts in the cycle in which the velocity changes, and
       in the loop cycle of the sweep's second accepted column when the column
       interval measured there differs from the one in use. It takes the
       velocity of its first cycle and the interval in use, or the one just
       measured.
     - Word-for-word compare across ticks in every run.
   * - D10
     - Columns alternating 2 and 3 cycles apart gave fractions of up to 1.5
       columns, clamped to zero. Below 1/16 count per column the reciprocal
       saturates.
     - minor
     - The sample port requires a constant column interval within a sweep and a
       step of at least 1/16 count per column.
     - speeds run: a sweep with a column every 5 cycles. The slowest stated
       speed is not run.
   * - D11
     - CONTROL written with ENABLE and COMMIT together, and a held commit with
       writes after it, had no stated outcome.
     - minor
     - A commit copies the working registers after the write of its own byte. A
       held commit copies them when it is carried out.
     - ring run: a commit written while one is pending.
   * - D12
     - The interface cancelled a pending commit at a ring reset, but the core
       may already have taken it.
     - minor
     - Either outcome is allowed, and the interface says so.
     - reset run: ring resets early and late in a transfer, either set
       accepted.
   * - D13
     - During a core reset the ring read the old counters, and a 16-bit counter
       read as two bytes across an increment gave 0x01FF for 0x00FF.
     - minor
     - The ring side reads the counters as zero while the core is in reset. The
       byte tear stays; the interface gives the read order high, low, high.
     - ring run: the counters read through a 2 us core reset are zero from
       the fourth ring edge, and high, low, high reads across byte carries of
       the tick error count give values that the counter held.
   * - D14
     - Eight rows stepping twice in one cycle with an early column gave no
       stated count.
     - minor
     - The count adds one for every row that steps outside a loop cycle while
       synced, and one for a column closer than T_MIN, saturating at 65,535.
     - overspeed run, counter held to the model.
   * - D15
     - A sweep with ENABLE clear advanced the line base in one document and not
       in the other. Line 0 was said to start at cycle 16 even when the reader
       was busy.
     - minor
     - Only a sweep start that finds ENABLE set advances the line base. Line 0
       starts at the swap, or in the cycle after the reader issues the last
       read of the previous swath.
     - drop run: a sweep with ENABLE clear between enabled ones.
   * - D16
     - The stated minimum sweep of 2,069 cycles is not the threshold. A sweep
       of 2,059 cycles never drops with the compressor ready, and one of 2,058
       does.
     - minor
     - The stated 2,069 cycles is kept as a sufficient bound with 10 cycles of
       margin, and the 2,059-cycle threshold is stated beside it.
     - drop run: sweeps of 2,059 cycles claim the bank that is freed in the
       same cycle, and one of 2,058 is dropped.
   * - D17
     - The first cycle after a reset in which a column, tick or ready is taken
       was not stated.
     - minor
     - The specification states the cycle after the synchronizer's release in
       each domain.
     - reset run: a column, a tick, a ring frame and a pixel_ready change in
       the first cycle after each reset ends.
   * - D18
     - The specification had no modes, scan, floorplan, grid or clock sections,
       so R6 and R9 to R13 were answered only in the architecture plan.
     - minor
     - Those sections are added to the specification.
     - None needed.
   * - V1
     - The resets were tested only from a defined state and at one point of
       each transfer between the clocks, so a flop that a reset misses, or a
       cycle of a transfer in which a core reset loses the configuration or
       leaves stale counters, could go unseen.
     - minor
     - The interface states the outcome of each reset from any state and of a
       core reset in any cycle of a configuration or counter transfer. No RTL
       change was needed.
     - Random start check (``make reset-random``): each reset, six seeds,
       every flop and macro word drawn at random. reset run: a core reset in
       each of core cycles 8 to 24 after a commit, and in each of the 48 core
       cycles after a tick error is counted.
   * - V2
     - The ring copy of the counters was said to be refreshed continuously, so
       a ring side that took the core's held words at once, before they had
       settled, met the interface (the sign-off mutant of the status load
       survived).
     - minor
     - The interface states the refresh window: a read returns a value that
       the counter held 170 to 410 ns before byte 2 is taken in, zero from the
       fourth ring edge of a core reset, and zero for at most 800 ns after a
       ring reset.
     - Every counter read of every run is held to the window. drop run: the
       dropped count read back to back across a drop catches the mutant.
   * - V3
     - The reference model took the previous column's row angles when a preset
       landed before the next column, so with columns more than 16 cycles
       apart it skipped the first pixels that the RTL, as specified, writes.
     - minor
     - The model takes the sweep start column's own row angles with the newly
       active offsets. Neither the specification nor the RTL changed.
     - short run: sweeps with a column every 20 cycles, compared word for
       word.
   * - C1
     - The frozen outline had no bound in the locked limits, so a later
       floorplan could grow the die without a failing check.
     - minor
     - A goal of at most 2,650,000 um2 on the die area, against the frozen
       2,649,230 um2. flow/outline.tcl is unchanged.
     - Sign-off's goals check in every full run (r14).
   * - C2
     - The Metal5 straps clipped the ends of the short VDD! pins of bank 1
       pairs 2 and 3 by 0.025 um, so 128 crossings had no via and two macros
       drew their current through fewer vias than the others.
     - minor
     - The grid stage takes the strap offset from the macro supply pins, so
       every strap crosses a pin of its net whole or misses it, and it counts
       the vias of every crossing.
     - Grid stage via count and ``make pnr-grid-failing`` (the old offset
       fails with 128 short crossings), r09.
   * - C3
     - The worst setup paths were the swath buffer reads into the line
       reader's capture registers. Timing-driven placement had pulled ten of
       them 1.3 mm away from their macros toward the output queue, so 0.4 ns
       of wire sat on a path that the macro's 6.8 ns clock-to-output leaves
       little room in.
     - major
     - Placement fixes each capture register under its bit's read pins before
       the timing-driven pass.
     - pnr-paths report and sign-off's ten worst endpoints, r10.
   * - C4
     - The flow scaled resistance and capacitance by the square root of each
       corner's spread and timed with the kit's later cell release, while
       sign-off scales capacitance alone and times with the open flow
       platform's cells. The flow read setup 25 ps and hold 17 ps away from
       sign-off at slow, and the ECO kept 10% in hand on loads to cover it.
     - minor
     - The flow extracts and times each corner as sign-off does. The margin
       that only covered the gap is removed.
     - ``make pnr-corners`` against sign-off at each corner, r08.
   * - C5
     - With the trees built on sign-off's cell views, the signal route pushed
       up to 11 clock nets below the clock layers, and routing them again on
       the clock layers alone did not converge, because every neighbour that
       made way was held to those layers too.
     - major
     - The signals are routed, in the route stage and the ECO, with the clock
       nets above the leaves set aside and covered by blockages one spacing
       wider than their wires, which keep the clock rule's double spacing.
     - Routed rule check (``make pnr-rules``) on the ECO stage, r10.
   * - C6
     - The kit's extra DRC rules had run only on the unfilled stream.
     - minor
     - None needed in the layout.
     - Sign-off's DRC with the extra rules on the filled stream, r13.
   * - H1
     - The abstract closed Metal5 over the whole block, so a chip net on a
       reserved track had to go round it.
     - major
     - The abstract closes Metal1 to Metal4 and each Metal5 slot between the
       reserved tracks with the kit's spacing to a least-width wire on the
       track, and TopMetal1 only between the supply straps.
     - ``make abstract-check`` and its failing case, and ``make views-route``
       (a chip wire routed along a reserved track), r15.
   * - H2
     - Every corner's timing model was extracted with the nominal rules and
       kept the clock port's driver, so the slow model's clock-to-output was
       up to 136 ps optimistic.
     - major
     - Each corner's model and SPEF use that corner's parasitics as sign-off
       takes them, and the models are written without the clock ports'
       driving cell.
     - r15 comparison of the slow model's port arcs with sign-off's port
       timing.
   * - H3
     - Only the functional constraints were handed off, and they called
       sign-off's own procedures, which an integrator does not have.
     - minor
     - Self-contained func and shift constraints with resolved reference
       pins, and shift models at slow and fast.
     - ``make views-check`` (each SDC read on the hand-off netlist and SPEF
       without a warning) and its failing case, r15.
   * - H4
     - The integration notes gave the pins by group and left out the clock
       arrivals by mode and the scan chains' domains.
     - minor
     - Tables of every pin, the clock arrivals at each corner and mode, the
       scan chains, resets, reserved tracks, supplies and the rules left to
       the chip, generated from the released layout where they are figures.
     - ``make integration-tables`` on the release run, r16.
   * - E1
     - A plain detailed route of an ECO's nets pushes clock nets above the
       leaves below Metal4 or within double spacing, which the frozen
       clock tree item does not see, since it compares cells and sinks.
     - major
     - The metal-only stage routes with the base flow's procedure: clock
       nets above the leaves set aside under their blockages and the
       reserved tracks kept. The variant must pass the routed rule report,
       the fill check, scan shift and the reset X check.
     - ``make eco-revision`` and ``make eco-logic``, which run those checks
       on the variant, r19 and r20.
   * - E2
     - An ECO net into a macro's data or mask pin needs up to about 1 ns of
       hold delay at slow, and a long reroute can break the antenna ratio.
       Repair would add cells, which the frozen base layers forbid.
     - major
     - Every cluster has three delay cells and two unconnected diodes, and
       the 34 channel clusters three more delay cells. The stage runs no
       repair and refuses a patch that adds, removes, moves or resizes a
       cell.
     - The logic trial, on a spare flop near the edge of its cluster's
       reach, r20, which needed no delay cell (worst hold into the new flop
       +0.264 ns); sign-off's frozen base layers on both trials. A patch
       with delay cells in series has not been run.
   * - E3
     - Refilling after an ECO can move Activ fill, a front-end change that
       the database comparison does not see, and nothing showed that a
       rebuilt base reproduces the released front-end layers.
     - major
     - The stage fills Metal1 to Metal4 again and copies the front-end fill
       from the base stream. The checksum of the released stream's layers
       below Metal1 is recorded, and every variant and every rebuild of the
       base is compared with it.
     - ``make front-end-check`` and its failing case (one cell moved by a
       site), r19 to r21.
   * - E4
     - A spare flop outside the chains cannot be set or observed once an
       ECO uses it, and stitching it later changes the chain order.
     - major
     - Spare flops are stitched into their domain's chain in the base
       build, with scan enable, synchronized reset and a clock leaf; only
       D is tied.
     - ``make pnr-spares`` (chain, tree and reset of every spare flop) and
       its failing case, and scan shift through the longer chains, r18.
   * - E5
     - One percent of the cells, 28 clusters, cannot keep every logic cell
       within 150 um of wire of a cluster with the frozen channels and
       strips.
     - minor
     - The pitch follows from the 150 um reach in each area and the count
       from the pitch: 57 clusters, 2.4% of the placed cells, within the
       limit of 64,000 cells (specification, Cluster pitch).
     - ``make pnr-spares`` (largest distance 140.9 um) and its failing
       case, r18.
   * - P1
     - With the group width set from a gate's own power, a small word (a
       macro's 9-bit address) gets a gate of its own that drives ten clock
       pins at the kit's fanout limit of 8, about 167 ps of slew at typical,
       and the gate has one size and is held from repair.
     - major
     - Every gate drives one level of branch buffers of at most eight flops
       each, and a gate is copied for each part of its word beyond 150 um,
       so no gate drives more than eight buffers. The tree stage fails on a
       gate that drives anything else. A word is gated only where the gate,
       its feed buffer and its branch buffers cost less than the word's
       clock power saves.
     - r23 (the estimate per word, with the cost of gate, feed and branch
       buffers); r25 (the trial); r27 and r29 (335 gates, 652 branch
       buffers, worst gate output slew 210 ps at slow on the tree stage,
       sign-off's electrical check on release 1.2).
   * - P2
     - One enable of sweep control loads 178 bits. Gated as one group, a
       fix that adds a load condition to the pitch alone would need hold
       multiplexers back on 154 bits, which a metal-only change cannot
       place.
     - major
     - Every RTL register word gets a gate of its own after synthesis
       (``flow/gate_groups.tcl``), so one word's load condition can be
       changed by rewiring that gate's enable through spare gates. The
       spare mix derived again from the gated netlist and a trial ECO on a
       gated word belong to release 1.2.
     - r25 (577 gates of synthesis, which share a word out over gates of
       eight flops and mix words, become 180 gates of one word each); r27
       (214 gates of one word each in release 1.2, the spare mix derived
       again with an AND and an OR for a gate's enable); r30 (an ECO that
       adds a load condition to ANCHOR2 by rewiring its gate's enable
       through spare gates).
   * - P3
     - Gated branches of a few to hundreds of flops lead their flops by
       0.26 to 1 ns; a tree balanced within 0.27 to 0.33 ns would pass the
       0.6 ns limit only by chance.
     - major
     - Every gated branch has one shape (feed buffer, gate, one level of
       branch buffers), the tree is built above the feed buffers and
       balances the delay behind each gate, and the skew with derates is
       checked on the tree stage against 0.5 ns. The gates stand at the
       tree builder's depths, not at one level (G3).
     - r25 (``make gating-tree-check GATING=trial``: 0.393 ns at slow on
       the tree stage, 0.461 ns after routing, against 0.46 ns in 1.1;
       sign-off's clock check on the trial); r27 and r29 (0.354 ns at the
       tree stage, 0.400 / 0.255 / 0.192 ns routed at slow, typical and
       fast, sign-off's clock check).
   * - P4
     - The saving was counted from how often values change. The line
       reader's capture and stage registers load in every cycle without an
       enable, and the output queue head's valid loads in every cycle, so
       about 2 mW of the expected saving would not appear.
     - minor
     - The share of cycles with each enable high is measured in the
       sustained run (``make enable-duty``), and a word is gated only where
       that share pays for its gate. The RTL states the enables of the
       line reader's capture and stage registers and of the speed error
       count, and the head's valid stays on the ungated tree
       (``flow/ungated_registers.txt``).
     - r23 (estimate 11.0 mW); r25 (41.95 mW on the routed trial); r27
       (the duty of each enable stated in the RTL); r29 (39.07 mW against
       53.62 mW in release 1.2).
   * - P5
     - The equivalence job named no treatment of clock gates; inferred
       gates have no counterpart in the RTL.
     - minor
     - The job takes the keys that the synthesis hints ask for
       (gates read as enables) with the hints folder. The trial's netlist
       was also proved without the key, so the case itself was not
       confirmed; a netlist with a wrong gate enable fails the job (G4).
       No pass judges glitches on the gated clocks, the gate's latch
       timing or its test enable, which gate-level simulation, timing and
       scan shift cover.
     - r25 (both proofs of the trial's netlist); r28 and ``make
       equiv-failing``.
   * - G1
     - The trial's gates come from another constraint set: with the
       block's own constraints synthesis inferred no gate, so it was
       synthesized against the period alone.
     - major
     - Synthesis runs with the layout constraints. Three causes were found
       and removed: crossing bounds from every register of a clock, resets
       bounded by set_max_delay, and ``test_mode`` timed against both
       clocks. The crossings are bounded from clock to clock, and the flow
       constraints time the resets as inputs (the sign-off modes keep
       set_max_delay, which sign-off requires of an asynchronous input).
       No variant gated a ``ring_clk`` word, so the RTL states those gates,
       one a word; the cause of that was not found.
     - r27 (the constraint variants and what synthesis reported); sign-off's
       sdc, constrained and exceptions checks on release 1.2 (r29).
   * - G2
     - Gate copies crowd the column gap: 172 copies, 853 clock nets above
       the leaves, global routing over capacity on 1,617 edges, 2.0 mW in
       copies and feed buffers.
     - major
     - Placement weights each gate's output net, so a word's flops stay
       together (121 copies); neighbouring gates that drive as many branch
       buffers share a feed buffer (170); the nets at a gate take no clock
       rule (117 nets under it); the logic is kept out of the column gap
       while it is placed.
     - r27 (the weight against copies and overflow, 13 edges before repair,
       and the seed variation, which stays open: 8 to 836 edges over five
       seeds); r29.
   * - G3
     - The trial's gates hang 4 to 7 buffers below the clock port, not at
       one depth.
     - minor
     - Not met. The tree builder finds its own levels and hangs a gate
       higher where its branch needs an earlier edge; a buffer put in front
       of every higher gate gave one depth on one placement but took 192
       buffers on the next and raised the skew with derates over 0.5 ns.
       The gates stand behind 5, 6 and 7 buffers from ``core_clk`` (73,
       219 and 11 gates), with skew and hold met at every corner.
     - r27 (the trial of one depth and why it was taken out); r29 (skew
       and hold at slow, typical and fast).
   * - G4
     - No run showed the equivalence job failing on a wrong gate.
     - minor
     - ``make equiv-failing`` moves one gate's enable to another word's, or
       inverts it, and requires the job to fail and name that gate. It
       fails with no answer rather than a difference, so a failure must be
       read in its diagnosis.
     - r28 (trial and base netlists).
   * - G5
     - The README named tags that a clone does not carry.
     - minor
     - The README and the ECO notes name the release commits.
     - README, Release.
   * - G6
     - Two causes were open: the models' ``pixel_ready`` hold and the stall
       run's length in the two simulators.
     - minor
     - The arc was computed from the Liberty table: sign-off follows it,
       and the place-and-route tool takes up to 53 ps off because it times
       a signal and its inverse on one cell as switching together. The
       views now turn that off. The stall run's length comes from the
       locked testbench's clocks, which start unknown and fall at 0 ns in a
       four-state simulator. Both clocks now start low, and the check
       (``make bench-clock-start``) passes, with a bench without start
       values as its failing case.
     - r28; r29 (``make views-compare`` on release 1.2); r33 (clock start
       values).
   * - T1
     - The loop rework shortens a path that does not fail: the failing
       paths were the row angle added inside the loop cycle ahead of the
       41-bit compare and the pitch's wire to eight rows, -0.43 ns at
       8.000 ns on release 1.2's layout.
     - major
     - The loop was synthesized alone at 8.000 ns before any RTL change.
       Each row now registers its row angle in cycle 3 and reloads it in
       the cycle after a row offset write, which keeps every cycle; at
       placement before repair the loops go from -1.601 to -0.385 ns.
       The loops' own pitch copies showed no gain at placement and were
       dropped. A missing reload is caught by the speeds run and, with a
       start deep inside the grid, by a bench of its own.
     - r31 (unit synthesis, class table); r33 (the reload run); r35 (the
       change, the deep start bench, the row angle gate proof).
   * - T2
     - The lane fix covers only the first multiplier stage; a register
       in a Horner stage would change F, the minimum sweep length and the
       model, which had to be settled before the lock.
     - major
     - A lane synthesis at 8.000 ns settled it: every lane stage builds to
       6.5 ns by the synthesis estimate, and synthesis folds each Horner
       add into its multiplier's tree. No stage gets a register, so F,
       the minimum sweep length, the line start and the model stay as
       they are. The launch slot select moved ahead of stage 1 (a register
       of the next slot's samples and distance in each lane), which takes
       stage 1 from -1.168 to +0.090 ns at placement.
     - r31; r35.
   * - T3
     - The 125 MHz grade's power check would run the workload at 8.695 ns
       and fail the period check, or measure the goal at 115 MHz.
     - major
     - The 125 MHz configuration reads a design description with
       ``core_clk`` at 8.000 ns, written from the main one and checked
       against it, so its bench and its sustained workload run at 8.000 ns.
     - r31 (42.86 mW at 8.000 ns on the first base); r34; r37.
   * - T4
     - The useful-skew guard is on the wrong side: an earlier macro clock
       helps the write side's hold and costs write setup at slow, and it
       counts in the 0.5 and 0.6 ns skew limits.
     - minor
     - No useful skew is used. The swath buffer read meets 8.000 ns
       without it, and the routed skew at slow is 0.505 ns on the release
       layout (own clock check) against 0.6 ns, which leaves less than the
       0.15 ns that useful skew would need.
     - r31; r34; r36 (skew on the release floorplan); r37.
   * - T5
     - Sweep control does not fit in the west strip beside the middle
       rows: widening the gap takes from the west strip, and sweep control
       alone needs about 110,000 um2 at a placement density of 0.62.
     - serious
     - Every region was sized from its unit's placed area before it was
       chosen. Sweep control held at a channel's west end, whole or
       split, jammed that mouth (3,700 to 9,900 edges), so it is left to
       the placement; only 84 shared front registers are held beside the
       middle rows, and the west strip's density is checked there (0.624,
       at most 0.68). The bound of 37 edges is met at four of five seeds
       and missed at seed 3 (551 edges, the east strip beside the middle
       rows) on this third attempt; setup is met after repair at all five.
       The miss is listed.
     - r36 (five-seed table, placement check's density figure).
   * - T6
     - The ECOs would be signed off at one grade, and the 125 MHz check
       would run their workload at 8.695 ns.
     - serious
     - Each ECO has two configurations, the 115 MHz limits with its
       design description at 8.695 ns and the 125 MHz limits with one at
       8.000 ns, and ``make signoff`` rebuilds and signs off all eight
       with the base.
     - r38 (two of the eight ECO sign-offs had passed when the release
       landed; the other six are open).
   * - T7
     - The relief's power was counted about three times low: about 200 of
       the added flops sit in the ungated lanes at about 7 uW each.
     - minor
     - Each change was counted by class with release 1.2's per-flop
       figures before it was kept (+1.89 mW at 115 MHz, +2.06 mW at
       125 MHz) and measured by sign-off on the relief's layout (+1.70
       and +1.84 mW). Both grades' power on the release floorplan is in
       r37.
     - r35; r37.
   * - T8
     - The commit latency in the interface holds at 115 MHz only.
     - minor
     - Every period-derived figure of the interface is given for each
       grade: the refresh interval, the counter window (170 to 410 ns and
       170 to 400 ns, as the bench derives it) and the commit latency
       (137 to 155 ns and 136 to 152 ns).
     - Interface, Counters and Configuration commit; the bench's
       period-derived windows.
   * - T9
     - The release mutant bar has no margin: the relief adds gated row
       angle words, and a gate held open there is of mutant 15's kind.
     - minor
     - The design's own bench was counted as soon as the relief landed:
       27 of 30 (26 when sign-off's proof of mutant 20 runs out of time).
       The new survivor, row 0's row angle gate held open, changes no
       port; a k-induction proof shows it and fails on the RTL without
       the reload. No addition to the locked bench is needed, since no
       survivor can be seen at a port.
     - r35; r37 (the release run's count).

Release 1.3.1 and the four-macro derivative
-------------------------------------------

The plans for signing release 1.3 off in one run and for the four-macro
derivative (release 1.4) were reviewed in two rounds against the limits,
the mode changes, the budgets and the machine that runs the sign-off. Their
ids (D1 to D10) are those of these reviews, not of the D rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Sweep control does not fit in the derivative's west strip: at one
       density the core would be 2,166 x 1,131 um (ratio 1.92), and at the
       plan's outline the strip would reach 0.91 cell density; the plan's
       height did not add up either.
     - serious
     - Sweep control is counted in the channel and left to the placement,
       as in release 1.3. The floorplan stage sizes the regions from the
       derivative's measured unit areas, every region at 0.571, and gives
       a core of 1919.52 x 1228.50 um (ratio 1.56) and a die of 2,406,255
       um2; the region table is in the specification before the trial.
     - r42 (floorplan stage); r44 (five seeds); r45 (routed trial: west
       strip 0.490, channel 0.642, east strip 0.641 after routing, at most
       0.68, core ratio 1.51); r52 (the release layout, outline frozen at
       r45's die, the placement check met). Closed.
   * - D2
     - An early macro clock of 0.4 ns would break the 0.6 ns skew budget
       that the clock check measures over every register and macro clock
       pin.
     - serious
     - The read is judged first with no skew at the macros. With the
       capture register fed straight from each macro's pins, synthesis
       gives +0.594 ns at 8.695 ns with ideal clocks (the base: +1.224 ns
       through its bank multiplexer); an early macro clock is used only if
       the read still misses after the tree, and only within the 0.6 ns.
     - r41 (synthesis figure); r44 (after the tree, no skew at the macros:
       +0.262 to +0.396 ns at five seeds, no early macro clock given); r45
       (the routed trial's clock check: ``core_clk`` skew 0.605 ns at slow,
       5 ps over the 0.6 ns, with no macro offset); r48 (the miss came
       from one register that the routed ECO moved onto a clock gate's feed
       net; with far sinks kept on register leaves the skew is 0.385 ns);
       r52 (release layout: read +0.282 ns, skew 0.385 ns at slow). Closed.
   * - D3
     - The derivative's REVISION fails the locked testbench, and changing
       the testbench fails the lock everywhere.
     - serious
     - The testbench takes the expected REVISION from ``+revision``
       (default 0x30), and the lock holds it. Every bench run of the
       derivative and of its loop gate check passes ``+revision=40``, and
       its power workload is named ``run=sustained,revision=40``.
     - r43 (on a patched copy); r46 (sign-off's bench, gate-level,
       coverage and mutant checks on the derivative, and its power at
       42.23 mW as in r45); ``make bench-organizations`` and
       ``make bench-organizations-failing``; r52. Closed.
   * - D4
     - Without ``--record``, six of release 1.3.1's ten sign-offs fail their
       record check, since three ECOs' 115 MHz rows hold the 1.2 base's
       figures and three 125 MHz ECOs have none.
     - serious
     - The one run used ``SIGNOFF_OPTIONS=--record``; it wrote all ten
       configurations' rows, the runner found each of them afterwards, and
       the base's rows came out equal to r37's. The ``--release`` runs
       compared against them.
     - r39. Closed.
   * - D5
     - Four slots with a 12 GiB gate can still use up 47 GiB, because the
       runner reads free memory only when it starts a run and the DRC peaks
       of sign-offs that start together overlap.
     - serious
     - The runner keeps each running job's planned peak reserved until it
       ends and runs three slots. In the one run a sign-off peaked at 13.3
       to 16.6 GiB on five cores, above the 12.5 GiB planned, and three
       together at most 39.3 GiB with 8.9 GiB left free. The runner now
       plans each job's memory over its run (D8).
     - r39 (the runner's summary and a separate watch of free memory).
       Closed for release 1.3.1; the planning is D8's.
   * - D6
     - The derivative's power check cannot find its workload once the
       bench runs carry ``+revision=40``, since sign-off names a run from
       its plusargs.
     - serious
     - The workload is named ``run=sustained,revision=40``, as sign-off
       now names the run. Tried with ``--only power`` first: the old name
       gave "power.workload is plusargs, or one of the bench's runs", the
       new one 42.228 mW, r45's figure to every digit.
     - r46 (``--only power``); r52 (42.227 mW in the whole sign-off).
   * - D7
     - The derivative's revision ECO would be checked against the
       eight-macro block's front-end record and would share its ECO's
       name, folder and patch.
     - serious
     - The derivative's make include names its own record
       (``runs/front_end_1024x64.sha256``, written from its release stream
       by ``make DESIGN=swath_deskew_1024x64 front-end-record``), a
       failing case that changes one GatPoly shape, and its ECO
       ``revision_1024x64`` in ``build/eco_revision_1024x64`` with a
       patch on its own package and ``+revision=41``; the eight-macro
       block still reads ``runs/front_end.sha256``, and an eight-macro ECO
       name is refused for the derivative. The ECO's own sign-off
       configuration waits for the derivative's first ECO job and was not
       run.
     - r49 (on r45's layout); r52 (on the release layout: front-end layers
       equal the derivative's record, the GatPoly case misses, the ring run
       of the unchanged RTL fails on REVISION 40 against 41).
   * - D8
     - Eleven sign-offs two at a time, then the release runs, views and
       CI, overrun the six hours in which work lands.
     - serious
     - The derivative's sign-off was measured alone first: 32 min on five
       cores, 13.4 GiB at most, held from its 10th to its 26th minute
       because its DRC decks run beside its other checks, not at its end.
       The runner plans each kind's memory as a profile over its run and
       starts a job only if the planned total stays within free memory
       at every minute, so three sign-offs run at once while at most two
       hold their peak; with the eight-macro profiles measured in r53 it
       plans the eleven configurations in 240 minutes after the base's
       build (about 160 at r53's sign-off lengths). The ``--record`` run
       is made with nothing else on the machine, and the ``--release``
       runs, views and comparisons follow on the same commit.
     - r52 (the measurement); r53 (the first jobs rehearsed, the
       eight-macro profiles, ``make signoff-plan``). The one run is not
       yet made.
   * - D9
     - The skew fix and the power goal compete for the same 0.77 mW, and a
       tree can pass the tree stage yet miss after routing.
     - serious
     - Each tree variant was judged on the routed layout by the clock
       check at slow and sign-off's power together. The miss was not the
       tree's: the routed ECO had moved one register onto a clock gate's
       feed net. The fix costs no power (42.227 mW); smaller buffers under
       the gates saved 0.073 mW but added 24 ps of skew and cost 65 ps of
       setup, and were not taken. The tree stage's limit is 0.5 ns, since
       routing added 0.031 to 0.056 ns at five seeds. The enable-duty
       counters and the power breakdown have the derivative's form, and its
       power is given by class. Sign-off's macro power itself is low (r51),
       which is a ``tool:`` row, not a tree matter.
     - r47 (power by class); r48 (four variants, five seeds); r52.
   * - D10
     - The hand-off flow cannot build a 115 MHz-only product beside the
       eight-macro views.
     - serious
     - The view targets take the product from ``DESIGN``: the derivative's
       views are named ``swath_deskew_1024x64_*`` in
       ``build/views_1024x64``, from its sign-off in
       ``build/signoff_1024x64``, with no 125 MHz sessions, grade case or
       comparison. The eight-macro views came out byte for byte as release
       1.3.1's. The integration notes give the derivative's outline, pins,
       macros, minimum period (8.44 ns at slow), REVISION and power, and
       say that both products are the cell ``swath_deskew``.
     - r50 (on r45's layout); r52 (``make DESIGN=swath_deskew_1024x64
       handoff views-compare`` on the release layout).

