Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case worked through the plan that failed, with its fix and the test or run
that covers it. A second review of the plan added the cases S1 to S5, and a
review of the change to standing SRAMs (floorplan, array top) the cases F1 to
F6, the limits set at RTL freeze the cases C1 to C3, and the review of the
clock gates added to the bank arbiters after RTL freeze the cases G1 to G9. The bench runs named here are those of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A kernel loop of 16 entries spends a slot on its back edge and two
       bubbles on a branch resolved in EX, so an FMA issues in at most 15 of
       16 cycles and the links carry fewer than 1,000 words per 1,000 cycles.
     - serious
     - IF folds a ``jal`` whose target is in the store and predicts backward
       branches taken, and each routing instruction carries its next address.
     - ``workload``: an FMA every cycle and ``link_words_per_kcycle``
   * - R2
     - Two streams on the N static link use every access of a single-port
       64-bit bank, so dynamic requests get no slot and sub-word stores need
       two.
     - serious
     - A bank access budget: dynamic requests and the register port go ahead
       of the streams and wait at most two cycles. Two saturating runs, and
       the higher-power one is the full-load reference.
     - ``workload``, ``dyn_load``, bank arbiter unit bench
   * - R3
     - A request from tile 0 to bank 2 enters idle tile 1, whose gated
       dynamic router drops it, and credits run out.
     - serious
     - Link input FIFOs and credit counters on the free clock, the dynamic
       router's gate opened by activity.
     - ``two_tiles``
   * - R4
     - Ten block writes issued before any completion is read fill the
       completion queue, the arbiter's reply slot and then the arbiter, and
       the tile stalls on an x30 push.
     - serious
     - One load or block transfer outstanding per tile, reply space reserved
       before sending.
     - message model, ``ordering``
   * - R5
     - An extra register stage each way at the array edge makes the credit
       loop six cycles, so 4 words in 6 cycles.
     - serious
     - Each boundary relay is a full link stage with its own FIFO and credit
       counter.
     - ``workload`` over the edge links
   * - R6
     - ``rst_n`` alone during a read clears the held read data after the
       acknowledge has entered the synchronizer, so ``rp_ack`` returns zeros
       with no error, and ``rp_rst_n`` alone lets the next request take the
       old acknowledge.
     - serious
     - Each reset synchronized into the other domain, no request taken while
       either side is in reset, ``rp_err`` for an access that overlaps a
       reset.
     - ``reset_core``, ``reset_rp``, register port unit bench
   * - R7
     - The gate enables of a tile with no kernel are low through reset, so
       gated flops never see a reset edge.
     - serious
     - Each gate's enable is ORed with its unit's reset, and ``rst_n`` is held
       for at least 8 cycles.
     - four-state reset simulation, gate-level simulation from random starts
   * - R8
     - Stitching by location mixes ``rp_clk`` and ``clk`` flops in one chain,
       so shift hold fails by about 400 ps.
     - serious
     - No chain mixes clock domains, and lockup latches sit between trees.
     - scan shift simulation on the final netlist, shift-mode hold
   * - R9
     - Counted from the producer's EX, an FMA result reaches the neighbor
       after 7 cycles, and a worst case over the workload counts queueing.
     - minor
     - The figure counts from the cycle the result is produced, with the
       consumer waiting and the routers free.
     - ``hop_latency_cycles`` for ALU and FMA producers
   * - R10
     - Ungated SRAM clocks draw 2.15 mW per bank in idle banks, so the
       two-tile power stays near 90% of full load.
     - serious
     - Each SRAM wrapper gates its macro's clock with the access enable.
     - two-tile power ratio
   * - R11
     - With whole M6 straps as the tile's supply pins, the drop along the
       tile's M6 between M7 straps is in neither level's figure.
     - serious
     - M7 straps at most 20 um apart over the tiles, and the tile's pins as
       short patches at the crossings.
     - ``ir`` at both levels
   * - R12
     - Rows in the 12 um channel and beside the macros get no taps and no
       rails.
     - minor
     - Rails in the channels and strips tied to M7, taps placed by script.
     - the top's early check of taps, CI's unconnected-supply check
   * - R13
     - The SRAMs' typical-only timing view needs a 10% derate that the
       budget omitted.
     - minor
     - 240 ps clock-to-output in the budget, derate in the constraints.
     - the top's setup and hold
   * - R14
     - With all-or-nothing firing, two neighbors that exchange words across
       one link each wait for the other's word.
     - serious
     - Each route fires on its own, multicasts atomically, and the
       instruction retires when all routes have fired.
     - ``exchange``, ``workload`` from an empty network, static router unit
       bench
   * - R15
     - A fall-through fetch past a loop's last entry refills a kernel that
       fits, twice per iteration.
     - serious
     - Only a fetch on the retiring path starts a refill.
     - ``refill``: a loop runs 1,000 times with no refill, in both stores;
       the core unit bench's wrong-path miss cases
   * - R16
     - A partly sent block write holds the mesh while its sender waits on the
       static network, or a second block read waits for space only the
       program's own later pops free.
     - serious
     - x30 fills a buffer and x31 sends the block whole, and commands queue
       two deep.
     - port model, ``ordering``
   * - R17
     - Posted stores give ``fence`` nothing to wait for, so a token sent after
       a store can reach a reader before the store.
     - serious
     - Stores are acknowledged, at most four are outstanding, and ``fence``
       waits for them.
     - message model, ``ordering``
   * - R18
     - Streams in separate regions end after 256 cycles, and odd starts or
       lengths overwrite a neighboring word.
     - minor
     - Rings over aligned regions of even length, and a read behind a write
       over one region acts as a FIFO.
     - ``workload``, ``streams``
   * - R19
     - The 4-word FIFOs give one word per cycle only if a returned credit is
       spent in the next cycle.
     - minor
     - The four-cycle credit loop and FIFOs of at least four words are
       specified.
     - ``link_words_per_kcycle``, link unit bench
   * - S1
     - A reset of the array alone leaves the outside DMA block's credit
       counter out of step with the relay, and the link never moves again.
     - serious
     - The top drives its synchronized core reset out at each edge, the
       outside link logic is reset with it, and the first cycle in which
       either side may send is specified.
     - ``reset_core``
   * - S2
     - A tile's store to a word of a block it is still block-reading can
       change the data that the read returns.
     - serious
     - A program must receive the last word of a block read before it stores
       to that block. DMA blocks follow the same rule.
     - message model, ``ordering``
   * - S3
     - A load behind queued block commands either hangs the tile or
       overtakes a queued block write and reads old data.
     - serious
     - Loads and stores pass queued block commands, and a program must pop a
       block write's completion before it accesses the words written.
     - port and message models, ``ordering``
   * - S4
     - Neither saturating run loads every dynamic link, so the drop limit is
       judged below the required full load.
     - serious
     - The power of the dynamic routers, link stages, arbiters and relays
       at one word per cycle on every dynamic link is added to
       ``workload``, which gives R = 1.174 at the tile and 1.110 at the top
       (TT), so the drop at the workload's power is held to 0.51% at the
       tile and 1.62% at the top. The limits hold these figures from RTL
       freeze on (case C3).
     - ``check-full-load``; ``ir`` at both levels
   * - S5
     - A single word in a write stream waits forever for its pair, so a
       read stream following it hangs, and a stream that stops after an odd
       count leaves a word outside the bank.
     - serious
     - A lone word is written by read-modify-write, and a following read
       stream advances by single words.
     - ``streams``
   * - F1
     - The top's logic (14,300 um\ :sup:`2` synthesized) does not fit the
       rows of the strips, the W and E strips and the channel, so cells go
       into the SRAM bands, where the plan gave no rails or straps.
     - serious
     - The plan now gives rails along every row, the bands' included, and
       M7 straps over the whole height of each tile column. The grid was
       built so, and only the plan's text was wrong.
     - grid stage's ``check_power_grid``, sign-off ``grid`` (run
       ``standing_srams``)
   * - F2
     - A standing SRAM lies under one or two M7 straps of each net, so the
       bank's current runs along them to M8 taps 50 um apart; estimated 15
       to 30 mV of drop for the code bank against the top's 11.3 mV share.
     - serious
     - Measured at the bump sites, the drop was 3.64% with the mesh at the
       bump pitch, worst at the SRAMs. The M8 and M9 mesh now has a strap of
       each net every 10 um, which brought it to 1.04% (VDD) and 1.09%
       (VSS).
     - sign-off ``ir`` fed at the bumps (runs ``standing_srams`` and
       ``release_2``)
   * - F3
     - Mirrored, the N band's SRAM pins lie half a track off the M4 tracks,
       so every pin needs an off-track jog.
     - moderate
     - The floorplan moves each macro by under a pitch until its clock pin,
       and with it every pin, lies on an M4 track, and the floorplan check
       fails an SRAM whose clock pin is off the track.
     - ``check-floorplan-top``, router violations (none in run
       ``standing_srams``)
   * - F4
     - The plan's tile die (82.728 um) gives an array wider than the die.
     - moderate
     - The plan's tile table gives the die that the flow builds
       (81.864 x 81.810 um), and the top's die is the sum of the table.
     - floorplan stage's die report
   * - F5
     - The specification's array top page still turned the SRAMs and put all
       bank logic in the strips.
     - minor
     - Rewritten for the standing SRAMs.
     -
   * - F6
     - The tile's VDD patch columns were given as k W/8 without the range of
       k, which reads as a patch at the tile's edge with no top strap over
       it.
     - minor
     - The plan gives k from 1 to 7 for VDD and 0 to 7 for VSS, as the tile's
       grid builds them.
     - tile sign-off ``ir`` (0.42%, run ``release_1``)
   * - C1
     - Skew taken as the latest late arrival less the earliest early one
       over every sink counts the 220 ps of the top's tree ahead of the tile
       pins as slow and fast at once. At SS that gave 120.5 ps, a figure
       that no register pair sees, while the chip's I/O and DMA blocks need
       the spread that the tree really has.
     - moderate
     - Skew is defined twice and both are held to 100 ps: global skew, the
       spread of arrival over every sink without derates, and path skew,
       the difference in arrival of each timed register pair with the 5%
       derates and without the common path's pessimism. The old figure is
       kept as information. The top's lockup latches and SRAM clock pins,
       its earliest and latest sinks, are balanced to the tiles' registers.
     - ``check-clock``, ``check-clock-top`` and their three bad cases in
       ``check-clock-test``; ``make clock-groups``
   * - C2
     - The power targets are stated at SS (0.63 V, 100 C), but the ratios
       were estimated at TT on a placed top and the drop judged at TT
       power. The drop as a share of the supply scales with power over the
       square of the voltage, the SRAMs' power is fixed and leakage grows
       at 100 C, so the milder corner may be the one judged.
     - moderate
     - The ratios and R are measured on the routed top with its routed
       tiles at SS and at TT, and the larger ratio of each pair stands. The
       drop is signed off at the corner that gives the larger drop
       (``power.corner`` in each level's configuration).
     - ``check-power``, ``check-full-load`` at both corners; sign-off
       ``power`` and ``ir``
   * - C3
     - The limits held the drop at 0.6% and 1.8% of the workload's power,
       which is 0.85 to 0.9 times full load, so a design could pass them
       and still break the specification's shares at full load.
     - serious
     - The limits at RTL freeze hold 0.51% at the tile (0.6 / 1.174) and
       1.62% at the top (1.8 / 1.110), from the ratios of case S4.
     - sign-off ``ir`` at both levels; ``check-full-load`` gives R again
       on every whole run
   * - G1
     - A request in the first cycle after the gate opens: a word that the
       tile sends in cycle N-1 is captured by the free-clock request FIFO at
       the end of N-1, the FIFO is not empty in N, and the parser pops it at
       the end of N, the edge it takes without the gate. A register port
       access and refill data are terms themselves, a stream word waits
       under ``wr_enable``, and credits return to free-clock counters. No
       case failed.
     - none
     - None needed.
     - bank arbiter unit bench (requests 0 to 3 cycles after the last reply
       word, gate open for every wake); ``gate-proof``
   * - G2
     - The gate under scan shift (test pin ``scan_en``), in capture
       (``scan_mode`` in the enable) and under BIST: a busy arbiter stays
       open by its own terms, an idle one stays closed, and BIST changes no
       core register, provided that ``bist_active`` and the reset come from
       the top's free-clock registers and not from flops behind the gate.
       The unit bench case written for it found a fault of release 1.0 that
       the gate does not touch: a store whose write half falls in the first
       cycle of BIST was acknowledged and its word popped, but BIST held the
       bank and the write was not made, against the interface's rule that
       requests wait without losing words (a register port word write
       likewise).
     - serious
     - Both stay registered in the top on the free clock. A write half that
       BIST takes the bank from is dropped with its read, the word stays at
       the FIFO head (or the register port access stays open), and the read
       is granted again after BIST.
     - ``check-scan-top``, ``check-bist``, array bench ``bist``, unit bench
       case with BIST raised while a store's write half is due
   * - G3
     - Each reset alone: the core reset opens every gate for all of its at
       least 8 cycles, so every synchronous reset takes effect, and the first
       access after it opens the gate through the FIFO. A register port
       reset alone cuts an access, which completes under the port flags.
       The flag that waits for ``port_request`` to fall must be a term, or
       the next access to that bank is never taken.
     - serious if missed
     - ``port_taken`` is a term.
     - array bench ``reset_core`` and ``reset_rp``; unit bench cases with a
       core reset in a block write and two port accesses back to back
   * - G4
     - Traffic through an idle tile's links: tile 0's block writes to bank
       2 cross idle tile 1, whose link stages run on the free clock, and
       bank 2's gate opens on the header and stays open through the message,
       the held word and the reply.
     - none
     - None needed.
     - array bench ``two_tiles`` and ``streams``
   * - G5
     - The stream engine's ``waited`` flag loads every cycle but is no
       term: when the last term drops it is left at a value that the
       ungated design would not keep, and the next wake starts from it.
     - serious
     - ``waited`` is a term of the stream engine's busy signal.
     - ``gate-proof``, which refuses the enable without it
       (``gate-proof-test``)
   * - G6
     - The planned checks would not catch a wrong enable: a formal check
       bounded from reset sees only outputs, and the equivalence check
       compares the netlist with the already gated RTL.
     - moderate
     - A one-step induction over every state and input: every core register
       holds whenever the enable is low. Unit bench cases for wakes and
       closes.
     - ``gate-proof`` (all 108 core registers), ``gate-proof-test``
   * - G7
     - The write stream FIFO's "not empty" term only repeats ``wr_enable``
       and holds the gate open for words that no stream takes.
     - minor
     - Dropped.
     - ``gate-proof``
   * - G8
     - The gate adds a level to the arbiter's clock branch, where the top's
       setup path skew had 4.8 ps left (95.2 ps) and insertion 92.6 ps. In a
       trial layout with every arbiter register behind the gate, the
       inferred gates below it made a second level, and the tree builder
       deepened the whole tree by about 70 ps (latency at routing 592.8 ps
       with derates).
     - serious
     - The wide registers with enables of their own stay on the free clock;
       the clock tree stage moves each gate's clock up the tree until its
       registers meet the middle of the tiles' window, and pads it.
     - ``check-clock-top`` in every mode at SS and FF; flat timing
   * - G9
     - The change rested on no figure: no idle share, no full load and no
       estimate of the saving.
     - minor
     - Measured first on release 1.0 and again after the change.
     - runs ``power_bases_1.0`` and ``idle_power_gating``
