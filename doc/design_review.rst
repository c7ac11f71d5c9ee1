Sheathbill-PB design review
===========================

The plan was reviewed before design work, from the specification and the plan alone.
Rows 1 to 13 are the findings of that review. A second reading of the plan found cases
S1 to S5, whose fixes are now in the design plan and the interface document. The changes
of release 1.2 (the gated membership rows, the scan order along the clock tree, the tree
built to the clock-path slew limit, and hold repair on global routes with the kit's
delay cells) were reviewed the same way, and rows R1 to R4 are its findings. The drain hold
of release 1.5 was reviewed from the requirements, the interface specification and the
plan of the change alone, and rows H1 to H15 are its findings. The hold tests are
``hold``, ``hold_off``, ``hold_full``, ``hold_edges`` and ``hold_reset`` of the patched
bench, which run together as one run of the patched design file. The bank slices of
release 1.6 were reviewed from the requirements and the plan alone before the release
layout, by working pins and tracks at each channel, the hop budgets and the clock and power
feeds of the moved macros through the plan, and rows P1 to P12 are its findings, with the
layout runs ``r16-1`` to ``r16-3`` and the sign-off run that cover them. Every fault
is stated with the concrete case that shows it. The runs named below are runs of the
top-level testbench, by their ``+test`` value, together with the port checks that the
testbench makes in every run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Epoch E holds all four ways of a set. A write to a fifth line of that set is
       dispatched in E and a barrier right behind it closes E. The write finds no way, E
       never counts as closed, and only the drain of E could free a way, so the block
       deadlocks. A flush or the idle timer in the same window does the same.
     - serious
     - The ingress queue orders writes and closes, and a close waits until every write
       ahead of it holds a way. A write that finds its set full is parked in the queue
       with every later write to its bank, the open epoch is closed just ahead of it if
       it holds a line, and the parked write never holds its bank.
     - fullset (barrier, flush and idle timer, with ``EPOCHS`` epochs in flight and
       with fewer); random. The epoch model cannot reach this deadlock, which needs
       three tags in one set, and it has one address per bank.
   * - 2
     - A write to line A waits in the ingress queue behind a write to the same bank, a
       drain or a barrier that waits for an epoch slot. A lookup of A accepted a cycle
       later reaches the bank first and returns the old line or a miss.
     - serious
     - A lookup waits while any write to its line is still in the ingress queue, parked
       ones included. Case S1 tightens this.
     - ordering; model/bank_pipeline.m
   * - 3
     - After a core reset epoch 0 holds one line. A late acknowledgment for the old
       epoch 0 brings its count to zero, so epoch 0 retires with a member bit still set
       and the line drains later under a reused slot, over newer data.
     - serious
     - Lines sent and not acknowledged are counted apart from lines allocated. An
       acknowledgment for an epoch other than the tail, or with no sent line
       outstanding, is an error that is counted and ignored. Retirement also needs an
       empty member row, no write in a bank pipeline and no line in the skid queue. The
       integration notes require the acknowledgment source to be reset with the core.
     - epochs (acknowledgment errors, a stale acknowledgment after a core reset)
   * - 4
     - With writes rotating over the banks at one a cycle, a drain that reads tag, data
       and mask in one cycle finds one such cycle in four per bank. A rotation that waits
       for its chosen bank then sends one line every five cycles, not one every two.
     - serious
     - Drains read the tag in one cycle and data and mask in the next, like lookups,
       which leaves two usable slots in every four cycles, and issue skips a busy bank.
       The drain rate is measured in the same window as the ingress burst.
     - workload (``ingress_per_kcycle`` at least 990 and ``drain_per_kcycle`` at least
       480, measured together)
   * - 5
     - With each bank's lookup and drain returns routed separately to their pins (615
       bits each with the tag), a cut inside bank 2 carries about 3,000 wires against
       about 3,600 usable horizontal tracks.
     - serious
     - One lookup return bus and one drain return bus run the full width, and each bank
       joins them through an AND-OR stage. The worst cut now carries about 2,400 wires
       against about 3,900 usable tracks.
     - cut count in the design plan, section Routing cuts; global route overflow of the
       first placement run (runs table)
   * - 6
     - A lookup held back one cycle by a write in bank 0 and the next lookup, to idle
       bank 1, reach the single response register in the same cycle, and the response
       has no backpressure.
     - moderate
     - Lookups are dispatched in order, one a cycle, only into free slots of their
       bank, and then run a fixed pipeline, so responses leave in order.
     - random (response order in the scoreboard); ordering
   * - 7
     - A write that holds its bank while it waits for a way keeps every later lookup
       waiting too, since responses are in order, for hundreds of cycles.
     - moderate
     - As in row 1, a parked write never holds its bank.
     - fullset (lookups to other lines of the full bank, answered within 7 edges)
   * - 8
     - ``wr_ready``, ``lk_req_ready`` and ``dr_valid`` come from flops with a synchronous
       reset. After ``rst_n`` falls mid-cycle they stay high until the next edge, where
       the neighbour completes a transfer that the block then drops.
     - moderate
     - The three outputs are gated by the reset synchronizer output. Since the change of
       case S5 that output falls at a clock edge, two edges after the port.
     - reset_core (reset asserted at ten points of a cycle with transfers offered)
   * - 9
     - A clock gate enabled only by function logic is off during reset, so the registers
       behind it keep unknown values after power-up.
     - moderate
     - Clock gates are enabled during reset.
     - four-state reset simulation (own script); sign-off gate-level runs from random and
       all-ones starts
   * - 10
     - The acknowledgment register, counts, retirement, picker, issue, SRAM read, return
       and port register all follow the last acknowledgment, so an epoch boundary costs
       about 48 cycles instead of 40, and a write in the picked bank adds more.
     - moderate
     - The first lines of the next closed epoch are read into the skid queue while the
       tail waits, with ``dr_valid`` held low until the tail retires. The gap is 42
       cycles at a 40-cycle acknowledgment latency, against a limit of 45.
     - workload (``epoch_gap_cycles``); epochs
   * - 11
     - At 16 epochs the block is far above 50,000 cells, and its chains exceed 450 flops.
     - moderate
     - None to the structure. The one-hot member matrix is what makes ``EPOCHS`` the
       size driver that the specification names. ``EPOCHS`` is set at the first
       synthesis to the value nearest 50,000 cells, and the die and chains follow it.
       The design plan derives 530 flops a chain at 16 epochs, so that value is out.
     - synthesis cell counts (design plan, section Sizing); chain length in the
       floorplan check
   * - 12
     - A ``dr_ready`` registered at its pin lets the controller take a line twice, and
       the second acknowledgment then retires the epoch early.
     - minor
     - ``dr_ready`` drives the output register enables and the queue pointer directly,
       within its 650 ps.
     - random (``dr_ready`` random and in bursts); sign-off port timing
   * - 13
     - An APB read that meets a core reset returns a reset or torn value with
       ``apb_pslverr`` low.
     - minor
     - The response register has no reset, and a core reset seen at any time during an
       access sets ``apb_pslverr``.
     - reset_apb (a core reset starting in each cycle of an APB read and write)
   * - S1
     - A lookup waits for a matching write only until the write is dispatched. The write
       then finds its set full and parks, the lookup reads the bank before the write has
       a way, and it returns stale data.
     - serious
     - A lookup is held until every write to its line that is still in the ingress
       queue has secured a way.
     - ordering (the matching write parked); model/epoch_protocol.m and
       model/bank_pipeline.m (each fails with the fix taken out)
   * - S2
     - A write to a full set parks and closes epoch E just ahead of itself while a later
       write of E to another bank is still in its bank pipeline. The drain starts on E and
       issues a line, then that write coalesces into the line and sets its member bit
       again, so the line is issued twice.
     - serious
     - The drain issues an epoch's lines only when none of its writes is in a bank
       pipeline.
     - fullset; random; model/epoch_protocol.m (fails with the fix taken out). The
       bank model cannot show it, since within one bank no write of a closed epoch is
       still in flight. The bench reaches the window only by chance, so the guard is not
       shown to be needed by a failing run of the RTL.
   * - S3
     - A lookup is accepted, and its line is handed over on ``dr_`` before the lookup
       reads the bank, so the lookup misses. The controller has not yet written the line
       to the media, so neither the buffer nor the controller returns it.
     - serious
     - Fixed in the interface. The controller merges into each pending read every
       ``dr_`` line of the same address that it accepted between the lookup's request
       and its response, with the response's masked bytes taking precedence.
     - ordering (a line handed over at each edge from 3 before to 8 after its lookup,
       with the testbench's controller applying the merge); interface document, section
       Lookups
   * - S4
     - Back-to-back lookups to one bank win every free slot, so writes and drains to
       that bank wait without limit.
     - moderate
     - A write or drain that has waited 8 cycles goes before lookups. Lookups then back
       up and are held off through ``lk_req_ready``.
     - flood (3,000 lookups to one bank); model/bank_pipeline.m (fails with the fix
       taken out)
   * - S5
     - A reset asserted asynchronously lowers ``wr_ready``, ``lk_req_ready`` and
       ``dr_valid`` at any point of the neighbour's cycle. The neighbour can then sample
       a changing level, or see a transfer that the block does not.
     - serious
     - Each reset is synchronized on assertion as well as on release, so the outputs
       change only at clock edges. The minimum reset lengths grow to 4 ``clk`` plus 4
       ``pclk`` periods (44 ns).
     - reset_core; reset_apb (both resets at their minimum lengths); port checks that the
       handshake outputs change only at ``clk`` edges
   * - R1
     - The proof that the picker's add-back has no effect cuts out every register behind
       a clock gate, but its list of gated clocks did not name the new membership row
       clocks. Those 256 registers then stayed in the model with an undriven clock, which
       the solver treats as free-running, so the proof's own note was wrong, and no proof
       checked that a row's enable covers every change of the row.
     - moderate
     - Each row gate has an assertion that a shut gate leaves its row as it is, and a
       proof of the bank state module proves it; that proof fails on a copy whose enable
       lacks the allocation term. A row clocked in every step is then exactly the gated
       row, so the picker proof keeps the rows as they are and its note says why.
       Cutting them out as well left that proof undecided after 10 minutes.
     - make proofs (member gate and picker add-back)
   * - R2
     - An ICGx1 gate driving its 16 row flops and their wire (about 8 to 10 fF) gives a
       96 to 119 ps edge at SS, over the 75 ps clock-path limit at all 4,096 membership
       clock pins.
     - minor
     - The tree builder puts a buffer below each row gate, since it is held to the
       clock-path limit at every tree pin, and gates whose loads still see more than the
       aim step up a size.
     - own clock report and sign-off's electrical check on the final layout (worst tree
       pin 67.6 ps at SS on run r12-5)
   * - R3
     - Ordering the chains along the tree and cutting the walk into even pieces sends
       every chain back to its end register in the north-west: scan links grow from
       77.5 mm to 96.7 mm on run r12-3, with end links up to 442 um.
     - minor
     - The longer links carry no setup risk in shift mode at 100 MHz (10 ns) and need no
       hold buffers. From release 1.3 each chain goes out and back through neighbouring
       clock subtrees from its end registers: on the tree of run r13-2 the scan wire,
       counted pin to pin, is 98.6 mm against 109.4 mm with the release 1.2 order and
       90.8 mm as stitched, with 21,036 of 22,109 links on one leaf net in both orders.
     - record of the release 1.2 layout runs; record of the release 1.3 layout runs
   * - R4
     - The hold margin on global routes (5 ps) is less than the shift that extraction
       brings to the worst paths (up to 8 ps): the detailed route left hold at -0.9 ps at
       FF on run r12-2 before the ECO.
     - minor
     - The ECO stage closes hold on extracted wires with 3 ps, as a planned step of every
       run, and the settings say so.
     - the ECO stage's slack report and sign-off's hold at FF
   * - H1
     - DRAIN_HELD built from an empty skid queue and port register would miss a line between the bank's grant and the skid queue, and read 1 before its handshake.
     - serious
     - The skid entry is taken at the grant edge (the take) and kept until the line moves to the port register, so the queue's count covers the bank read path. The specification says so, and that no handshake follows a read of DRAIN_HELD at 1 until the release.
     - hold (DRAIN_HELD read against the rejection edge on an idle block, exact); the reference model's check of no handshake after a read of 1
   * - H2
     - If the tail cannot retire because an acknowledgment of one of its lines never comes, lines read ahead into the next epoch stay in the drain and DRAIN_HELD stays 0.
     - serious
     - Kept as the change defines DRAIN_HELD (every taken line handed over), and still listed as open. Run ``epoch_hold_lost_ack`` of the protocol model withholds the acknowledgment of one tail line. The tail then never retires, a kept hold ends with DRAIN_HELD at 0 while a line read ahead waits and at 1 only if nothing was read ahead, and the block waits for that acknowledgment alone. No line is taken while held, and none is lost, sent twice or sent out of order. The specification tells firmware to poll with a time-out and read the state all the same.
     - make model (``epoch_hold_lost_ack`` passes, and ``epoch_hold_lost_ack_tail_only``, with DRAIN_HELD built from the tail's lines alone, ends in a counterexample); no bench run, because the bench acknowledges every line
   * - H3
     - The same-edge row of a rejection and a clearing write contradicted the row for writing 0 to bit 2: firmware's usual 0x2 clear also writes bit 2 low.
     - serious
     - The rows now separate a write of 0x6 (hold stays) from a write of 0x2 (hold ends at E+1, ACK_ERROR stays set).
     - hold_edges (writes of 6 and 2 against rejections two edges before to three after)
   * - H4
     - The FLUSH-with-bit-2 row gave the hold from E+2 and claimed that every line of the flushed epoch waits in the banks.
     - minor
     - The row says no line is taken from E+2, and that only the lines not taken by E+1 wait.
     - hold_edges (FLUSH with bit 2 while ACK_ERROR is set, at most one line before the release)
   * - H5
     - 'No line is taken while the hold is in force' disagreed with the table's edges, and a release followed by a rejection one edge later was missing.
     - minor
     - The rule is stated as no take at E+2 to C+1, and a row gives the release at C with a rejection at C+1 (one take at C+2).
     - hold_edges (rejection at C+1 to C+3 after a write of 6: at most k lines, the first at C+7)
   * - H6
     - The take is internal, so the edges could not be checked at the ports.
     - minor
     - The specification gives the take-to-offer latency (T+5, exact with the queue empty and the port free), so the first line after a release is offered at C+7 at the earliest.
     - hold, hold_edges (every release offered its first line at C+7)
   * - H7
     - The five-line bound holds only if the skid credit counts lines still in the bank read path.
     - question
     - It does: the credit is taken at the grant (H1). The specification states the bound as lines taken and not handed over.
     - hold (port stalled: exactly five lines after E+1)
   * - H8
     - A drain request waiting for its bank, and the age count, were not defined during a hold.
     - question
     - The request is withdrawn in the same cycle and the age count stands still; the specification says so.
     - hold_full (held 400 edges under random traffic, then released: nothing lost, duplicated or out of order)
   * - H9
     - Writes and lookups do not simply go on: once the sets fill the block behaves as with dr_ready low, FLUSH stays 1 and the drain gap and throughput figures do not hold.
     - serious
     - The specification describes these effects and exempts a hold from the drain gap and throughput figures.
     - hold_full (a parked write, wr_ready low, lookups answered, EPOCHS epochs in flight)
   * - H10
     - CONTROL mixes request and clear bits with a read-write bit: a flush or a clear also writes bit 2.
     - minor
     - Kept, as the change defines the bit. The specification and the integration notes say that every CONTROL write must repeat bit 2.
     - hold (bit 2 after writes to other registers), hold_edges
   * - H11
     - Firmware that does not know the bit sees release 1.4 only if it writes 0 there.
     - question
     - The specification states it. Equivalence with the enable at 0 is not proved apart; the base runs pass on the patched RTL.
     - every base run on the patched RTL, hold_off
   * - H12
     - DRAIN_HELD freezes only the drain port: acknowledgments still change ACKS, the tail and the epochs in flight.
     - minor
     - The specification lists what may still change and gives the read edges after a release.
     - hold (reads after the release)
   * - H13
     - The end of the hold at a core reset, and the first access after each reset, were not planned.
     - minor
     - A core reset clears both registers at the edge at which it acts; the specification says so.
     - hold_reset (core reset, APB reset, both, and the first access after each)
   * - H14
     - The plan did not state the rules of a change to a released layout: an ECO patch, its own configuration with a frozen table, scan stitching of the new flops and the model run.
     - minor
     - The design plan's section Release 1.5 ECO and the ECO configuration give them; the protocol model has the hold.
     - sign-off of the ECO configuration (frozen, equivalence); make model; the scan shift check
   * - H15
     - The two paths that cross the die have no timing budget in the plan.
     - question
     - The ECO stage reports setup and hold through every changed net at SS and FF: the request reaches the hold register with 564.5 ps and DRAIN_HELD the read data with 256.3 ps at SS, after a buffer that the first layout lacked (400 ps of slew, found by sign-off's electrical check).
     - the ECO stage's touched-path report; sign-off's slack
   * - P1
     - Turned over, every macro's M4 pins fall midway between tracks (0.036 against 0.012
       um modulo the 0.048 um pitch), since the macro heights are whole numbers of tracks.
       The tag pins sit one to a track, so none could be reached off the grid.
     - serious
     - Each macro sits 0.024 um above its 2.16 um step. The floorplan check now fails on
       any macro pin between the tracks of its layer. Run ``r16-1``, which placed the
       macros on the step, had found the same: the router found no access point on 6,592
       macro pins.
     - floorplan check (macro pins on tracks, 6,912 of 6,912) and its planted fault
       ``macro_pins_off_track``; detailed routing of ``r16-2``
   * - P2
     - The grant and request path from the requesters in the north strip to a request
       register beside the tag macro in bank 3 covers 413 to 614 um, and the plan gives it
       no budget.
     - serious
     - Measured, not budgeted: the grant logic and the request registers are placed by the
       timing-driven placer inside the slice, which has no room for them to stray south of
       the data they need. The path classes of every layout report it (ingress, bank
       state and other).
     - path classes of the final stage; sign-off setup at SS
   * - P3
     - The cut table was that of the trial die, and the cuts now run along seams where M4 is
       free only above and below the data row. Without a merge in each bank the cut between
       banks 1 and 2 would carry about 3,665 nets.
     - serious
     - The return buses are merged bank by bank as the architecture plans (one AND-OR stage
       for each bank), so one copy crosses each seam. The cut count runs on every
       placement at the seams.
     - cut count of the placement; global route overflow
   * - P4
     - The static drop has 0.5 mV of margin in release 1.3 (2.43% against 2.5%), and the
       floorplan moves and turns over all 24 macros and closes the gaps between slices.
     - serious
     - Measured by sign-off on the release layout at the typical corner with the
       specification's macro power. The M5 grid over each macro follows its place.
     - IR drop in sign-off
   * - P5
     - The channel count left out the enables, the mask data and the drain's tag, which
       bring the first channel to about 670 wires (65% of its tracks).
     - minor
     - The plan counts them. The global route shows no edge short of tracks.
     - global route overflow
   * - P6
     - The tag compare crosses 13 um only to ``data2``. The way pick must also reach
       ``data0`` (68 to 83 um) and the mask (86 to 100 um) across the tag macro.
     - minor
     - The plan states the distances. The bank report gives the class by bank.
     - bank report, tag compare by bank
   * - P7
     - The SRAM clock pins now lie at the south end of each macro, 140 to 218 um from the
       slice buffers, and the plan's trunk figures were those of freeze.
     - minor
     - The SRAM feeds choose their tree level from the lead as before, and the plan gives
       the new slice centres and trunk. The clock tree stage reports each SRAM's lead.
     - clock tree stage log (SRAM leads); hold at FF in sign-off
   * - P8
     - The write hop to bank 3's second channel and the return hop from bank 0's first
       channel to the far drain pins run 450 to 580 um, more than the plan's 477 um.
     - minor
     - Both classes keep more than 150 ps at the final stage.
     - path classes of the final stage
   * - P9
     - The bank state and the drain picker may spread over the band and both channels.
     - minor
     - Left to the timing-driven placer inside the slice. The bank state class is reported
       at every stage.
     - path classes (bank state, drain picker, epoch)
   * - P10
     - Spare reach is measured in a straight Manhattan line, across the mask macros of banks
       1 to 3, which an M2 to M5 fix cannot cross.
     - minor
     - Open: the reach check does not route around macros. The cluster search places
       clusters on both sides of most masks, but no check proves it.
     - not run
   * - P11
     - The SRAM grids overlap by 1.0 um at the seven seams where macros meet back to back.
     - minor
     - Left to the checks: the router's DRC of the final database and sign-off's DRC and
       LVS judge every seam.
     - DRC and LVS in sign-off
   * - P12
     - Some figures of the slice text were wrong: the read data lie 24 to 61 um below the
       slice's north edge, and the pins along a data edge are 0.288 um apart.
     - minor
     - Corrected in the plan.
     - not a run
