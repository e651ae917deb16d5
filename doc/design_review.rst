=================================
Acquisition engine: design review
=================================

1. Findings
===========

The plan was reviewed twice before design work, first as an architecture and
then as the full plan. Each review worked concrete cases through the plan and
reported only faults that it could show. Findings R1 to R9 come from the first
review and S1 to S6 from the second. Every fix is now in the plan or in the
interface specification. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A reset of one side of the sample FIFO moves its Gray pointer by
       several bits at once (13 to 0). The other side can then see 15
       entries in an 8-entry FIFO, and read stale entries after it settles.
     - high
     - ``adc_rst_n`` and ``core_rst_n`` each reset both FIFO sides through
       synchronizers in both domains, released by a handshake. The window
       fill restarts at a pair boundary.
     - ``test=reset_each``, ``test=reset_sweep``, ``test=reset_all``
   * - R2
     - The divided AXI clock has no safe reset. Without one it is unknown,
       reset by ``axi_rst_n`` its synchronizer has no clock, and reset by
       ``core_rst_n`` it stops on a core reset alone. Against ``core_clk``
       an AXI input path keeps 0.062 ns.
     - high
     - The divider is reset only while both resets are asserted. The divided
       clock leaves on ``s_axi_aclk``, and the AXI ports are timed against
       it. AXI ready and valid outputs stay low during an AXI reset.
     - ``test=reset_each``, ``test=reset_all``, the testbench's checks of
       ``s_axi_aclk`` and of the AXI outputs in reset in every run, X check
       after reset, timing of the AXI ports at both corners
   * - R3
     - The kit's SRAM model ORs a write into the old word and starts
       unknown, so +5 written to an unused word reads back partly unknown,
       and the output goes unknown after an idle cycle.
     - high
     - The bank wrapper has its own model that overwrites, as the Liberty
       declares. The reader uses only words written since the pair was last
       filled, and registers read data in the cycle after the read.
     - every run, on RTL and on both netlists
   * - R4
     - In replay with ``DWELL`` = 2 the next dwell's first chip clears the
       energies about cycle 7, while the last squares of the previous dwell
       are still added in cycles 8 to 17. One dwell reports one symbol of
       energy and the next three.
     - high
     - The dwell flags travel with the shadow values, and a lane loads the
       square instead of adding it on a dwell's first symbol.
     - ``test=replay``, ``test=realtime``, ``test=detect``
   * - R5
     - Configuration is applied piecewise. A dwell can start between the
       writes of ``CODE3`` and ``CODE4``, a code switch inside a pair leaves
       up to 63 chips under the wrong code, and a new threshold reaches the
       dwell still in the detector.
     - medium
     - Staging registers and ``CTRL.APPLY``. The active set is copied at the
       next pass, which starts a new dwell, the code switches in that pass's
       preroll, and each dwell keeps the threshold of its first symbol.
     - ``test=config``
   * - R6
     - With a free-running code phase a pair can wait 507 cycles for phase 0.
       With 48 hypotheses two passes then take 2,539 cycles against a fill of
       2,290, and the tile needs 640 more flops than with 64.
     - high
     - The code generator restarts at phase 0 in a 64-cycle preroll, so a
       pair takes 1,080 cycles. In replay the phase continues.
       ``HYPOTHESES`` stays at 64 unless the first synthesis exceeds the
       planned size. The first synthesis did, and 64 stays, because two
       passes need 16 energy entries per lane and make the tile larger.
     - ``test=virus`` (``cycles_per_symbol``), the window writer's
       assertion, in every run, that it never addresses the pair under read,
       the tile's first synthesis record (*Tile run record: outline from
       area*)
   * - R7
     - With a private bus from cavity 0 to each bank, about 700 nets cross
       the arm of column 1 against 577 routable tracks in the 12 um spine.
     - high
     - One shared write bus, one shared read command bus and a read return
       chained from cavity to cavity. Tile inputs sit at the west end of the
       spine edge and outputs at the east end. About 275 nets then cross an
       arm, against 437 tracks on M4 and M6 (366 with the totals in
       carry-save form and the detector's dwell data, as the RTL has them).
     - congestion map of the top's placement, global route without
       overflow, spine track use in runs/
   * - R8
     - With ``DWELL`` = 1 the record of a pair's first symbol leaves at about
       cycle 533, before that pair's presence check ends after cycle 1,016.
       Half of the records would carry an older result as their own.
     - medium
     - The record carries the last completed presence check and
       ``IN_DWELL``, which says whether that check lies inside the dwell.
     - ``test=presence``
   * - R9
     - The first IR split gave the top too little. The virus exceeds
       2 W/mm^2, and the path from the bumps to the tile pins needs about
       1.6%, at the edge of the top's first share, while the tile needs about
       0.25%.
     - medium (estimate)
     - 2.4% at virus power is shared as 0.5% for the tile and 1.9% for the
       top, and checked against the first virus power run of the tile.
     - ``ir`` check of both levels on ``test=virus``, tile drop maps before
       and after the ECO
   * - S1
     - The virus with samples of +31 and -32 alternating inside a chip gives
       a constant chip sum of -2, so the chip bus and the accumulators hardly
       toggle and the drop is signed off on a light load.
     - medium
     - All four samples of a chip share one full-scale sign, the sign
       alternates from chip to chip, and the code has no zero chip. The
       testbench checks that the chip bus toggles.
     - ``test=virus``
   * - S2
     - A dwell continued across an ADC reset adds energies of different code
       phases.
     - high
     - A pass that does not continue the previous one (the next contiguous
       pair, or a repeat in replay) abandons the open dwell without a record
       and starts a new dwell.
     - ``test=reset_each``, ``test=realtime``
   * - S3
     - An asynchronously asserted reset reaches synchronous-reset flops that
       a running domain reads directly, and they can go metastable.
     - high
     - Each synchronized reset passes two more flops of its own domain before
       it drives synchronous-reset logic. These cycles lie within the minimum
       reset lengths.
     - ``test=reset_all`` at the minimum lengths, timing of the reset paths
   * - S4
     - A combined core and AXI reset stops ``axi_clk``, so the core could
       restart on register values that the AXI domain has not yet reset.
     - high
     - After a combined reset the core stays in reset until the AXI domain
       has left reset, judged from the AXI synchronizer output, which the
       reset clears, and not from flops without reset.
     - ``test=reset_all``, X check after reset and from power-up states with
       the core released first
   * - S5
     - The record's ``TIME`` named the pair, not the dwell.
     - medium
     - ``TIME`` is the chip count of the first chip of the dwell's first
       symbol.
     - every record compared with the model, ``test=detect`` with ``DWELL``
       = 1 and ``test=realtime`` with three-symbol dwells
   * - S6
     - An ``APPLY`` during replay would switch the code without a preroll.
     - medium
     - A pass in replay at which an ``APPLY`` takes effect gets a preroll.
     - ``test=config`` with ``APPLY`` during replay

2. Changes after the reviews
============================

The first synthesis and the first layouts changed the plan or found open
cases in eleven places.
These changes have not yet had a review of their own, and the table below
lists each as found by a run, with its state. They are open until such a
review has worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Case found by a run
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The tile synthesizes to 46,180 cells and 5,728 um2 against the
       planned 27,000 cells, so the 88 x 94 um L holds it at about 90%.
     - high
     - The tile grows to 88 x 144 um, the only height on the bump grid
       near 56%, and the die to 412 x 300 um. The notch is deepened from
       36 x 46 um (53.3%) to 36 x 65 um, the deepest at which the
       floorplan check reads 56% within one percent. The check reads 56.8%
       (5,867 of 10,332 um2), and the notch is 18.5% of the box. A notch
       of a fifth (36 x 70 um) would give 57.8%. The rebuilt tile routes
       clean and meets timing at both corners. Its VSS drop read 0.558%
       against 0.5% while two gated-tree roots shared one rail segment,
       and reads 0.342% with the roots kept one strap pitch apart.
     - runs ``tile-synth-1``, ``tile-place-3``, ``tile-floorplan-1``,
       ``tile-final-6``, ``tile-signoff-7``, ``tile-final-7``,
       ``tile-signoff-8``, own floorplan check
   * - C2
     - The spine over arms 1 and 2 carries about 430 nets against the 275
       of the plan, because the totals travel in carry-save form, the
       column stages' repair buffers add to them, and 47 bits of dwell
       threshold and time run from the window reader in cavity 0 to the
       detector in cavity 3. Nets that leave the spine cross the tiles,
       where the top has no horizontal layer.
     - high
     - Open. Counted on the tree, 430 to 620 nets must pass each arm
       against 744 tracks in the spine. The platform's capacity
       adjustment leaves fewer tracks than nets, so the router crossed
       the tiles (14,577 overflow units); without adjustment the global
       route leaves 326 units (``top-grt-7``), and none once the detector
       stays off bank 3 (``top-grt-10``, row C7). Detailed routing has to
       use about four tracks in five over the arms. Candidates remain to
       carry the dwell's threshold and time with the broadcast stages, to
       resolve the totals before they enter the spine, and to keep each
       unit's cells near the spine.
     - runs ``top-place-11``, ``top-place-16``, ``top-grt-7``,
       ``top-grt-10`` (runs/top/route.rst)
   * - C4
     - The top's clock tree leaves setup at -234.7 ps and hold at
       -352.4 ps after repair, as the flow's two-corner session reads
       it. Gated branches arrive up to 400 ps after free ones and after
       the tile pins. Timed with one corner a session, as sign-off times
       it, the worst hold is -147.8 ps on scan inputs after gated
       neighbours, and the AXI outputs, which miss by up to 352 ps in the
       two-corner session, pass.
     - high
     - Open in part. Hold is now repaired in sessions of one corner each,
       after the tree and again on the routed wires, and functional hold
       passes at both corners (+4.9 ps at FF, ``top-signoff-5``). The
       spread stays: port registers of core_clk lie up to 229 ps from
       the mean, and hold buffers on paths into gated registers cost
       setup. Trials not kept: ``-balance_levels`` widened the spread
       (``top-cts-17``); a tree built with insertion narrowed it to
       116 ps but clocked the gates early, whose enables then missed by
       up to 615 ps (``top-cts-19``); moving ten gates up their tree
       within their enables' slack left setup worse (``top-cts-21``); a
       copy of each gate for every cluster of 20 of its registers brought
       the median register of column 2's reduction 245 ps earlier but
       others later, and setup was not better (``top-cts-23``). A second
       ECO round on the rerouted wires took out 158 hold buffers that
       hold at FF no longer needed there (``top-eco-8``). A trial RTL
       that put the reductions' and the window reader's dwell registers
       on the free clock, with a west register in columns 1 to 3, took
       the hold cells off the merge, but the worst path moved to the
       tiles' results into the now early merge register, and sign-off
       read -296.1 ps at SS with hold at FF missing again
       (``top-signoff-6``); it is not kept. A register for the column's
       choice and its tiles' totals ahead of the merge, with the window
       writer's write bus on the free clock, placed at -41.6 ps with
       every core register end met (``top-place-27``), but its tree
       stage failed in detailed placement on hold buffers in bank 3's
       cavity (``top-cts-31``), and again with the tree's repair limited
       to setup, when hold at SS needed 4,468 cells (``top-cts-32``); it
       is not kept either. With the tiles' peaks registered ahead of the
       compare as well, the tree's hold cells (5,231) left -628.0 ps at
       SS (``top-cts-33``). A balance step after the tree, with buffer
       chains ahead of every early group of registers, brought trial C's
       tree to -5.5 to -22.4 ps at SS before hold cells (``top-cts-36``
       to ``top-cts-38``), but the result queue's branch scales less
       between the corners than the rest, and the hold cells that
       ``det_ready``'s path into it then needs at FF left -157.9 to
       -221.0 ps at SS; it is not kept. Cloning the gates on trial C's
       placement took only 23 ps off the result queue's branch, whose
       lateness lies between the H-tree's last level and its region, in
       long wires and loaded leaf buffers (``top-cts-39`` to
       ``top-cts-41``). The seventh pass takes trial C's RTL and feeds
       those late leaves and every tile pin from the tree's first level
       through strong buffers before the balance. The groups then meet
       within 598 to 708 ps at SS with 158 balance chains, and after the
       hold sessions setup at SS reads -32.1 ps on one scan output with
       hold met at both corners (``top-cts-43``). Routed, with both ECO
       rounds, the final top reads -50.6 ps at SS on 7 ends in a session
       of that corner alone, which reads the sixth pass's final top at
       its sign-off figure of -259.6 ps (``top-final-8``). Its sign-off
       run read -36.7 ps at SS, the core's port registers within their
       limit, the AXI port registers 118.8 ps about their mean and 539
       register clock pins over 60 ps at TT behind balance chains that
       end on a BUFx2 (``top-signoff-8``). The tree stage now ends each
       group's chain on a BUFx8, clocks the AXI divider from the root and
       balances the AXI domain onto the core's target, feeds tree loads
       whose net would cross a tile through the spine, and brings the
       result link's port registers to their mean. On the seventh pass's
       placement the AXI port registers then lie within 10.7 ps and setup
       at SS reads -22.0 ps (``top-cts-47``), but the global route left
       193 overflow units in and beside the spine (``top-grt-22``). On
       the eighth pass, routed, sign-off finds the port skew within its
       limits in both clocks and one clock pin over the 60 ps clock slew
       limit at TT in ``top-signoff-9`` (the AXI divider's, on the
       core_clk port net), and 125.8 ps on the same pin in ``top-signoff-11``; setup at SS reads -62.5 ps on
       29 ends and hold at FF -5.7 ps on 73 ends in mode func
       (``top-signoff-10``). After the third ECO round's threshold swaps
       setup at SS misses only on three scan outputs (-64.2 ps), hold at
       FF in mode func is met (+1.7 ps), and the AXI divider's clock pin
       still reads 125.7 ps at TT (``top-signoff-13``; the same in
       ``top-signoff-14``, with hold in mode func +1.4 ps at FF). Open on
       the scan outputs and that pin (runs/top/closure.rst, section 5.9).
       On the ninth pass, on the present RTL, sign-off finds every clock
       pin within the slew limit and the port skew within its limits;
       setup at SS misses on three scan outputs by 18.9 ps and at the
       enable of the window reader's clock gate by 99.7 ps, where the gate
       is clocked near the core tree's root and the AXI register REPLAY
       that feeds it 739 ps after the edge (``top-signoff-16``). Open on
       those ends (runs/top/closure.rst, section 6.7).
     - runs ``top-cts-3`` to ``top-cts-23``, ``top-eco-1``, ``top-eco-8``,
       ``top-signoff-6``, ``top-place-25`` to ``top-place-31``,
       ``top-cts-29`` to ``top-cts-47``, ``top-grt-20`` to ``top-grt-22``,
       ``top-final-8``, ``top-signoff-8``, ``top-signoff-9``,
       ``top-signoff-10``, ``top-signoff-13``, ``top-signoff-16``
       (runs/top/clock.rst, runs/top/route.rst, runs/top/closure.rst)
   * - C5
     - Sign-off reads a tile as its LEF box, so the window banks and the
       cells in the cavities count as overlaps in its macro and placement
       checks.
     - medium
     - None in the design, which places them as planned. Both items are
       listed as tool items, and the project's cavity check, which reads
       each tile as its L, stands in.
     - ``make check-top-cavities`` and its negative run
   * - C6
     - The columns repeat every 100 um, which is not a whole number of the
       48 nm M5 pitch, so the pins of the tiles in columns 1 and 2 lie 16
       and 32 nm off the top's M5 tracks. Pin access found no access point
       for one pin of each of those tiles.
     - medium
     - One M5 track is added through each pin off the top's grid (286
       tracks) before global routing. Open in part: the second ECO round's
       route leaves 146 violations (``top-eco-9``; 125 in the fifth pass),
       most of them where the spine meets the tiles of columns 1 and 2,
       between top wires on M2 to M5 and the tiles' corners. Sign-off
       counts 14 shorts in LVS and 11 DRC markers there
       (``top-signoff-5``). The reductions' logic of column 2 lies at
       that corner, and its nets came out about 170 ps slower on the new
       route than on the old one. Closing the 1 um slot between each tile's west edge
       and its obstructions, together with strap pairs at the channel
       edges, left 3,962 violations at those corners (``top-route-5``),
       and is not kept. The tile's M5 pins are now 56 nm wide, from 12 nm
       west to 44 nm east of the tile's track, so a wire on a top track lies
       inside every pin in each column (``make check-tile-pins``, which
       fails on a pin narrowed to one wire, ``tile-floorplan-1``). The top's
       pin access found no access point on them (``top-grt-25``) while
       the abstract blocked M5 and M6 over the pins. The tile is now
       routed with M6, and M5 between the pins, kept out of a strip from
       the spine edge to 40 nm below the pins, and its abstract opens M5
       and M6 there, after a query finds no metal of its own in the strip
       but the pins'. Pin access on the eighth pass's tree-stage DEF then
       reaches every pin (``tile-pa-3``). The eighth pass is routed on
       these views: once the ECO's global route stops on overflow, its
       second round's route ends with 11 violations, none at a tile pin
       and none across a tile, 6 of them where spine wires end at a south
       tile's top edge (``top-eco-21``). Sign-off reads the same 11
       markers and no short, and LVS passes (``top-signoff-11``); on the
       same route with the third round's swaps it reads them again, LVS
       passes and the DRC deck leaves markers in the stock classes alone
       (``top-signoff-13``, ``top-signoff-14``). On the ninth pass the
       second ECO round's route stopped at 34 violations after sixteen
       iterations (``top-eco-27``). Sign-off reads five shorts in one
       cluster where the spine's wires end at the top edge of column 1's
       south tile, three shorts in LVS and one V4 marker in DRC there,
       and spacing markers against VSS and the tiles' edges
       (``top-signoff-16``). Open on the shorts and the markers
       (runs/top/closure.rst, section 6.7).
     - runs ``top-grt-1``, ``top-grt-7``, ``top-eco-2``, ``top-route-5``,
       ``top-eco-7``, ``top-eco-9``, ``top-signoff-5`` (runs/top/route.rst),
       ``tile-floorplan-1``, ``tile-final-7``, ``tile-pa-1`` to ``tile-pa-3``,
       ``top-signoff-9``, ``top-eco-21``, ``top-signoff-11``,
       ``top-signoff-13``, ``top-eco-27``, ``top-signoff-16``
   * - C7
     - Detailed routing of the top leaves 28,461 violations after seven
       iterations, 26,010 of them in cavity 3, where the detector and the
       result queue are held during global placement. The global placer
       had put 2,885 of the detector's 6,288 cells on bank 3, since it
       does not count a fixed block inside a region, and the legalizer
       packed them beside the bank at over 100%.
     - high
     - A hard placement blockage over the bank stands during global
       placement (``flow/top/global_place.tcl``); 70 cells then land on
       the bank and the rows beside it hold at most 97%. The second
       pass's global route leaves no overflow, its detailed route 156
       violations after seven iterations (2 in cavity 3) and the ECO's
       route 88, 82 of them at the tile corners of columns 1 and 2 (row
       C6).
     - runs ``top-route-2``, ``top-place-18``, ``top-route-4``,
       ``top-eco-2`` (runs/top/place.rst, runs/top/route.rst)
   * - C8
     - The top's supply grid was not in one piece: row parts of 4.5 um
       between each cavity's west edge and its bank could lie between two
       M7 straps of one net, and the lowest row's VSS rail lay on the
       die's edge, where the grid makes no follow-pin stripe.
     - high
     - Row parts shorter than the straps' pitch plus their width
       (11.4 um) and the lowest row are removed (``flow/top/tapcell.tcl``).
       ``make check-top-grid`` runs OpenROAD's connectivity check on both
       nets in the tree stage; it failed on the tree of ``top-cts-18``
       and passes since. The sign-off run's grid check passes, and its
       drop analysis now runs: 3.90% on VDD and 2.34% on VSS against
       1.9% (open).
     - runs ``top-grid-check-1``, ``top-cts-20``, ``top-signoff-2``
   * - C9
     - After the ECO's hold repair on the routed top, the detailed router
       did not route the touched nets alone: its first iteration counted
       440,736 violations at 30% with the other nets' wires and guides
       kept, and 254,467 at 20% with their guides cleared.
     - medium
     - The ECO's routing session removes every signal wire and routes the
       top again from a new global route (58 min on 12 threads, 88
       violations left). Open in part: each such route moves the wires
       of paths that the ECO did not touch, and the ECO's sessions time
       the nets that they change without wire until then. On the second
       round's route the merge from column 1 into column 2 read -259.6 ps
       where the round's sessions had read +9.5 ps (``top-signoff-5``).
       On the seventh pass the rounds' sessions read -38.4 ps and the
       sign-off -36.7 ps at SS (``top-eco-17``, ``top-signoff-8``). At FF
       the full route took hold from the sessions' +15.0 ps to -1.4 ps
       (``top-eco-route-2``). An incremental route of the touched nets
       alone, with every other net's wires and guides kept, was tried on
       the seventh pass and not kept: the global router rerouted none of
       them incrementally (GRT-0009), and the detailed router counted
       251,618 violations at 20% of its first iteration, as on the second
       pass (``top-eco-route-1``). The cause is the timing sessions'
       extraction, which rewrites every wire before the sessions write
       their database: the router's checker finds 27,257 violations in a
       30 um square there against 9 on the detailed route
       (``top-eco-route-3``). Wires held aside during the extraction and
       put back broke the next session's SPEF (``top-eco-route-4``). With
       the kept nets' wires taken from the detailed route's database, the
       first iteration counted 6,860 violations against the full route's
       11,453 (``top-eco-route-5``); that route was not finished, so the
       flow keeps the full route. That full route's global route had kept
       ten congestion rounds with the overflow allowed; on the eighth pass
       it left 527 and 540 units, and the detailed router took five nets
       across two tiles on M6 (109 and 115 violations, the LVS short of
       ``top-signoff-9``). With the route stage's thirty rounds and a stop
       on overflow it ends without overflow and with 14 and 11 violations,
       none across a tile (``top-eco-20``, ``top-eco-21``). The second
       round's sessions then read -30.6 ps at SS and sign-off
       -62.5 ps (``top-signoff-10``). A third round
       (``flow/top/eco_vt.tcl``) changes only threshold flavours, which
       share one footprint and pin layout, on the second round's route
       and writes them without routing again, so its sessions read the
       wires that sign-off reads: setup at SS -59.7 ps against sign-off's
       -64.2 ps, hold at FF in mode func +4.4 against +1.7 ps, and in mode
       shift the same figures as sign-off at SS, TT and FF
       (``top-eco-23``, ``top-signoff-13``). Closed for changes that
       move no wire; a change that needs new cells still routes the whole
       top. On the ninth pass the first and second rounds' routes read
       setup at SS about 100 ps worse than their sessions had left it
       (0.0 to -98.9 ps and -3.4 to -113.5 ps; ``top-eco-26``,
       ``top-eco-27``), and the third round agrees with sign-off on the
       worst end (-99.7 ps; ``top-eco-28``, ``top-signoff-16``). The ECO's
       route now assigns layers by resistance on the slow corner's timing,
       as the route stage does, and reads setup at SS on its own wires;
       its sessions repair setup to 20 ps, and one routing round runs,
       followed by the threshold round. On the tenth pass the sessions
       left -52.3 ps and the route read -74.8 ps, 22.5 ps worse, against
       about 100 ps on the ninth (``top-eco-29``, runs/top/closure.rst,
       section 6.8). Open.
     - runs ``top-eco-1``, ``top-eco-2``, ``top-eco-8``, ``top-signoff-5``,
       ``top-eco-17``, ``top-signoff-8``, ``top-eco-route-1`` to
       ``top-eco-route-5`` (runs/top/route.rst), ``top-eco-18`` to
       ``top-eco-21``, ``top-signoff-9``, ``top-signoff-10``,
       ``top-eco-22``, ``top-eco-23``, ``top-signoff-12``,
       ``top-signoff-13``, ``top-eco-26`` to ``top-eco-28``,
       ``top-signoff-16`` (runs/top/closure.rst, sections 5.6 to 5.8 and
       6.7)
   * - C10
     - In mode shift the ADC and AXI registers run on core_clk, and hold
       misses by up to 140.2 ps (``top-signoff-5``) on functional inputs of registers whose
       launchers lie in those domains; the scan flop's Liberty checks hold
       on D without a condition on SE as well as with one.
     - high
     - Repairing it in sessions of one mode (``top-eco-3``) cleared
       those misses but left setup in mode func at -645.1 ps against
       -279.5 ps, since the buffers sit on paths that mode func times
       from the AXI clock. On the seventh pass the miss grew to -383.2 ps
       (``top-signoff-8``): in mode shift the ADC and AXI registers came
       370 to 420 ps before the core's. The tree stage now delays each
       test mux's input by a chain of small buffers onto the core
       registers' mean, which mode func does not see, and then repairs
       hold in mode shift at SS and FF away from every net of a path of
       mode func with under 120 ps of setup slack. On the seventh pass's
       placement hold in mode shift then reads +16.3 ps at SS and +5.4 ps
       at FF with setup at SS unchanged by the shift sessions
       (``top-cts-45``, ``top-cts-47``). Routed, the eighth pass's
       sign-off reads hold in mode shift +8.3 ps at SS, against -383.2 ps
       on the seventh pass, and -33.8 ps at FF on 48 ends, all from the
       sample FIFO's memory words to its read register, which mode shift
       clocks from core_clk on both sides (``top-signoff-10``; -29.6 ps
       in ``top-signoff-9``). The third ECO round slowed the data cells of
       those paths to RVT (-14.3 ps on 18 ends, ``top-signoff-13``), and
       then, at the clock, took the capturing registers' balance chains to
       SLVT and the ADC domain's root buffers to RVT
       (``flow/top/eco_vt_clock.txt``): -8.3 ps on 3 ends at FF with
       +5.3 ps at SS and setup in mode func unchanged
       (``top-signoff-14``). The cause stays: the test clock chain's
       BUFx2 cells shrink more from SS to FF than the core tree's cells
       and wires. Open at FF; the remedy is a test clock taken from a core
       tree net at the same depth, at the tree stage (runs/top/closure.rst,
       sections 5.9 and 5.10). On the ninth pass, with the tree stage's
       remedies, the sample FIFO's paths meet and hold in mode shift at
       FF misses on two ``adc_sample`` inputs into the ADC capture
       registers by 5.3 ps (``top-signoff-16``). Open on those ends.
     - runs ``top-signoff-2``, ``top-eco-3``, ``top-signoff-3``,
       ``top-shift-1``, ``top-mm-1``, ``top-signoff-8``, ``top-cts-44``
       to ``top-cts-47``, ``top-signoff-9``, ``top-signoff-10``,
       ``top-eco-23`` to ``top-eco-25``, ``top-signoff-13``,
       ``top-signoff-14``, ``top-signoff-16`` (runs/top/route.rst,
       runs/top/closure.rst)
   * - C11
     - The M7 straps' 10.8 um pitch moves against the 100 um columns, so
       the rails at a cavity's east end can lie 10 um from their VDD
       strap, and no via stack fits on the outer rail of the row at a
       notch's foot. Under the virus the cells at the east end of cavity 1
       drop 34.9 mV (4.99%) on VDD and a buffer on the foot row of cavity
       2's north notch 63.4 mV (9.06%) on VSS (``top-signoff-8``), against
       1.9%.
     - high
     - Closed by the sign-off run of the new grid: the drop reads
       12.1 mV (1.73%) on VDD and 11.0 mV (1.57%) on VSS under the virus
       against 1.9% (``top-signoff-9``). The M7 straps stand in
       VDD-VSS pairs at set distances from each column's edges, found in
       the database, with the column pitch, so every row end lies within
       0.3 um of a pair. The spine's rows stop 5 um short of the next
       tile, away from the stacks that stalled ``top-route-5``, and the
       foot rows go (``flow/top/pdn.tcl``, ``flow/top/tapcell.tcl``). The
       drop estimate, within 10% of sign-off on the old grid, falls from
       33.2 to 9.3 mV on VDD and from 63.3 to 9.0 mV on VSS; sign-off
       reads the routed top's drop higher than the estimate, 12.1 and
       11.0 mV.
     - runs ``top-signoff-8``, ``top-ir-estimate-2``,
       ``top-ir-estimate-10``, ``top-place-33``, ``top-signoff-9``
       (runs/top/ir.rst)
   * - C12
     - The core reads ``CTRL.ENABLE``, ``CTRL.REPLAY`` and
       ``CTRL.GATE_OPEN`` from the AXI register file, and all three feed
       enables of core clock gates. The AXI clock reaches its registers
       late, through the divider and the balance chains (739 ps at SS),
       and a core gate is clocked near the root of the core tree
       (348 ps), so such a path loses about 390 ps of the 888.9 ps cycle.
       REPLAY into the window reader's gate missed setup at SS by
       99.7 ps on the ninth pass (``top-signoff-16``).
     - high
     - The core takes the three bits through one ``core_clk`` flop each
       in the top, one core cycle after the register file, and every
       enable of a gate starts at registers and ports of the gate's own
       clock. ``make check-gate-enables`` traces each gate's enable to
       its start points and fails on any of another clock: 14 start points
       on the release run's global route of f35f75b (12 gates from
       ``GATE_OPEN``, the window reader's gate also from ``ENABLE`` and
       ``REPLAY``), none on the present RTL; its negative run must fail.
       On the tenth pass no failing path starts at an AXI register; the
       window reader's gate still stands 433 ps before the core copy that
       feeds it, and read -36.1 ps at the route gate (``top-grt-38``). On
       the tenth pass's layout it is the worst setup end at SS, -49.0 ps
       (``top-signoff-18``): a gate stands ahead of its registers, and so
       of the balanced registers that feed its enable, by the depth of its
       own subtree. The tree stage now moves every gate whose subtree is
       over 120 ps to its leaf nets (``flow/top/gate_push.tcl``), and the
       AXI domain's delay stands ahead of the divider, which no longer
       takes its clock at the root. On a trial to the route gate
       (``top-cts-61``, ``top-grt-39``, the frozen tile's views) seven
       gates moved, the worst enable slack after the balance is +33.9 ps,
       no enable is among the ten worst ends, and the gate reads -13.5 ps
       on the window reader's active set; on the eleventh pass's own
       route gate (``top-grt-40``) setup at SS reads +6.6 ps and hold at
       FF +8.2 ps with no failing end. Open until a layout with these
       steps is routed and signed off.
     - ``make check-gate-enables``, ``check-gate-enables-negative``,
       ``make test``; runs ``gate-enables-1``, ``gate-enables-2``,
       ``ci-16``, ``top-grt-38``, ``top-eco-29``, ``top-signoff-18``,
       ``top-cts-59`` to ``top-cts-62``, ``top-grt-39``, ``top-grt-40``
       (runs/top/closure.rst, sections 6.8 and 6.9)
   * - C13
     - Each tile's pins lie on M5 along the edge of its arm that faces
       the spine, and the spine's wires on M2 to M4 ended at that edge,
       against the tile's obstructions. The routes left M3 and M4 spacing
       markers there in columns 0, 1 and 3 (``top-eco-21``), and the
       ninth pass's last route five shorts between signal nets and a V4
       marker at the west end of column 1's south edge, which LVS read as
       three shorts (``top-eco-27``, ``top-signoff-16``).
     - high
     - From the route stage to fill, M2 to M4 carry a keep-out 0.5 um
       deep along every tile's arm and 1 um beyond its west end
       (``flow/top/tile_keepout.tcl``); the spine has no rows there and
       the pins stay reachable on M5 and M6. The ECO's route checks that
       the keep-out is present, and fill removes it. Open: the tenth
       pass's detailed route left 1,155 markers against 154 on the ninth,
       929 of them in the spine over column 1's arms, most at the arms'
       west ends and where the strips end (``top-route-12``). The ECO's
       route after it ends with 16 markers and no short between signal
       nets, three of them M6 shorts of top nets against tiles'
       obstructions at their west edges (``top-eco-29``). Sign-off's LVS
       passes on it and its routing check finds no short between nets
       (``top-signoff-18``). Open for those 16 markers. The eleventh
       pass's trial route ends its detailed route with 868 markers, 414
       over column 1's arms and 92 in the 1 um slots that the tile's
       abstract leaves open along column 1's tiles' west edges
       (``top-route-13``); no route-stage change was made.
     - runs ``top-route-12``, ``top-eco-29``, ``top-signoff-18``,
       ``top-route-13`` (runs/top/closure.rst, sections 6.8 and 6.9)
   * - C3
     - The detection path is 27 cycles, one more than planned, because each
       column's reduction takes two cycles.
     - low
     - None needed. The budget of 40 cycles keeps 13 cycles, and the port
       bound that the testbench measures is 35.
     - ``test=virus``
