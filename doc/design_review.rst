Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported faults that they could
show. Findings R1 to R11 come from the review of the plan, and S1 to S6 from a
second review of the specification.

The table records each finding and how it is covered, and the coverage status
is kept in the README's results.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one record per 32-bit word, a full directory taking two fills per
       cycle, each evicting a victim with holders, needs two acknowledgment
       words per cycle, and invalidations alone need two completion words per
       cycle. The pending entries fill within about 128 cycles and the rate
       falls to one request per cycle.
     - high
     - Two 16-bit records in every acknowledgment and completion word,
       acknowledgments merged per tag by the mesh stop, and two decrement
       ports per pending table. ``PENDING_ENTRIES`` is checked against the
       mesh round trip by Little's law (*Plan*, Throughput).
     - ``+test=workload`` (``requests_per_cycle`` at least 1.98),
       ``+test=fill_full``, ``+test=inv_only``
   * - R2
     - INV(P) hits and waits for core 5. A second INV(P) misses and completes
       at once while core 5 still holds P. An invalidation of a victim that
       is still being invalidated does the same, and INV(T) can overtake a
       parked fill F(core 5, T), which is then recorded after it.
     - high
     - S0 matches the set against pending entries, parked requests and the
       requests in S1 and S2. Fills and invalidations by address that match
       are parked, and the parked requests of a set replay in arrival order.
     - ``make model`` (model/tsd_messages.m, model/tsd_pipeline.m),
       ``+test=ordering`` (the three orders)
   * - R3
     - With every pending entry holding an invalidation, a fill is accepted,
       misses in a full set and overwrites the victim with no entry left for
       the victim's invalidation. The victim's holders are lost.
     - high
     - S0 reserves an entry for every fill, hint and invalidation by address
       and releases it in S1 or S2 when unused. A parked fill uses its own
       entry for its victim.
     - ``+test=fill_full`` and ``+test=ordering`` at the design's
       ``PENDING_ENTRIES``, model/tsd_pipeline.m with its table full. A run
       at ``PENDING_ENTRIES`` = 8 needs a build with that value.
   * - R4
     - The core domain is reset alone. The mesh stop keeps its request
       credits, receives the whole depth again and overruns the buffers. On
       the multicast and completion links the directory clears its count and
       the mesh stop never returns its credits, so every later invalidation
       hangs. With both resets released a cycle apart, credits are lost
       either way.
     - high
     - Registered ``dir_ready`` and ``mesh_ready``. While its peer is not
       ready a sender holds no credits and sends nothing, and a receiver
       returns its depth only once it sees its peer ready. The directory
       acts on a fall of ``mesh_ready`` at the fourth ``core_clk`` edge, and
       the mesh stop discards what it sends before then.
     - ``+test=core_reset``, ``+test=mesh_reset``, ``+test=both_resets``
       (releases 0 to 3 cycles apart), model/tsd_messages.m
   * - R5
     - INV(P) to cores 3 and 9 holds entry 5 of slice 2 when the core domain
       is reset. INV(R) to cores 4, 7 and 12 then takes the same entry. The
       late acknowledgments of cores 3 and 9, with that of core 4, complete
       INV(R) while cores 7 and 12 still hold R.
     - high
     - Every tag carries an epoch that changes across a core reset, and
       acknowledgments of another epoch, or for a free entry, are dropped
       and counted. The epoch is kept through a core reset and defined by a
       reset of both domains (*Interface specification*, Epoch). S6 adds the
       quiet time as the main guard.
     - ``+test=core_reset`` (acknowledgments from before the reset delivered
       late), the epoch bench tests/tsd_epoch_tb.sv (``make epoch-bench``:
       the epoch after core-domain resets alone and with a fabric reset
       inside), model/tsd_messages.m with a reset
   * - R6
     - A fabric reset clears the held address and data while the core side
       samples them, and a mixed word goes onto the ring with good parity.
       The error response during a core reset also had no path from the core
       domain's reset state to the fabric side.
     - medium
     - The held address and data are not reset and load only while request
       and synchronized acknowledge are both low. After a fabric reset the
       slave waits for the synchronized acknowledge to be low. The core
       domain's reset state reaches the fabric side through its own
       synchronizer, listed as a crossing (*Plan*, Crossings).
     - ``+test=fab_reset`` and ``+test=both_resets`` (each reset in each
       cycle of an AHB-Lite transfer), the sign-off crossings check
   * - R7
     - A 2 MiB fill of VA 0x7f0000200000 folds VA[47:21] into slice 5. An
       invalidation of VA 0x7f0000203000 given as 4 KiB folds VA[47:12] into
       slice 2, misses and completes, and the core keeps the translation.
     - medium
     - Fills and invalidations carry the size of the page mapping. An
       invalidation of unknown size is broadcast by the tracker.
     - ``+test=page_size`` (each size and the unknown size), which the
       bench's list runs at the start of ``+test=set_spread``
   * - R8
     - With 12 um channels the foot was 34 um, which left a 9 um strip above
       a 25 um notch. Its 164 tracks at half density cannot take the 422
       multicast and completion wires on M4 and M6.
     - medium
     - 5 um channels, a 55 um foot, a 190 x 30 um notch and a 25 um strip,
       with those pins clustered toward the notch's inner corner (*Plan*,
       Foot, strip and notch).
     - the top's global route and congestion map, with no overflow in the
       strip
   * - R9
     - A 100 um spine gives 3,212 vertical tracks at half density for 3,040
       to 3,440 wires, before the top's straps, via stacks, clock trunk and
       repeater pins.
     - medium
     - A 130 um spine, M7 over the partitions as further margin, and power
       via stacks kept out of its signal lanes (*Plan*, Spine). Once the hub
       stood in the middle of the spine, the wires were counted on release
       1.1's routed top (2,196 at the busiest cut) and the compact outline's
       spine was derived again from them with this finding's own margin of
       1.30 tracks a wire (C1).
     - the top's global route, with no overflow in the spine; ``make
       spine-wires``; run record top-16-compact
   * - R10
     - Each SRAM at 3 mW on 702 um2 draws about 4.3 W/mm2, while a slice's
       own drop is about 0.2%. With a 1.5% share the top would exceed it over
       the SRAM columns at a 50 um bump pitch.
     - medium
     - Top 1.6% and slice 0.4%, with the bump pitch and the M8 and M9 strap
       widths derived from a computed drop (*Power grid*).
     - the sign-off power and IR checks at both levels
   * - R11
     - The size check reads the locked ``cells`` as the planned size. At
       twice the estimate, and with the check passing 1.5 times the figure, a
       slice of 72,000 cells would pass.
     - low
     - None to the lock. ``cells`` stays at twice each level's estimate,
       because synthesis settings alone move the count by half. The planned
       sizes stay 24,000 per slice and 15,000 for the top, and the README
       reports the measured count against them.
     - the cell count at the first synthesis of each level
   * - S1
     - Fill race. A core reads an old page table entry and sends a fill. An
       invalidation of the page finds no sharer, misses and completes, and
       the fill is recorded after it. The core then uses a translation that
       the invalidation was meant to remove.
     - high
     - Fills complete with status 2. A core uses a translation only after
       its fill has completed and a second read of the page table entry finds
       it unchanged. An invalidation that reaches the core between the fill
       request and its completion cancels the fill.
     - ``+test=ordering`` (fill race), model/tsd_messages.m
   * - S2
     - A core drops its last entry of a mapping, sends a hint, and refills
       the mapping on the other port. The hint arrives after the fill and
       clears the core's sharer bit, so a later invalidation misses the core.
     - high
     - Each core sends its fills and hints on port ``core[0]``, and order is
       kept per port. A hint is sent only after the core has dropped its last
       TLB entry of that mapping. Hints never park, so a hint that passes a
       parked fill of the same core can only leave it over-recorded.
     - ``+test=ordering`` (hint and fill of one core),
       model/tsd_messages.m
   * - S3
     - A core-domain reset alone clears the sharer record while the cores'
       TLBs stay full. Later invalidations miss cores that still hold the
       translations.
     - high
     - After each core reset the slices clear their SRAMs, and an
       invalidate-all goes to all 64 cores, counted to 64 acknowledgments,
       before any request credit is returned.
     - ``+test=core_reset`` (flush seen before any request credit)
   * - S4
     - A reset of the mesh stop alone loses acknowledgments, so pending
       entries never complete and the directory hangs. The mesh stop also
       starts again with fresh request credits while the directory's
       buffers still hold words, and over-credits them.
     - high
     - ``mesh_ready`` low is handled as a core-domain reset, with a new
       epoch, cleared buffers and the start-up flush. Requesters send
       again every invalidation whose completion was lost.
     - ``+test=mesh_reset``
   * - S5
     - A tag that fails parity never hits, so an invalidation of its
       translation misses and completes without reaching the holders.
     - medium
     - A failed way is made invalid and its sharers get an invalidate-all,
       merged into an invalidation's multicast word or sent as the victim
       invalidation of a fill or hint. Failed ways are counted in
       ``PARITY_ERRORS``, and the ``ERROR_INJECT`` register makes the case
       testable.
     - ``+test=parity`` (``ERROR_INJECT`` and ``PARITY_ERRORS`` over the
       configuration ring)
   * - S6
     - With a one-bit epoch, two core resets in succession bring the epoch
       back to its old value. Acknowledgments from before the first reset
       then complete entries taken after the second.
     - high
     - The mesh stop discards acknowledgments while ``dir_ready`` is low,
       and ``dir_ready`` stays low for a 512-cycle quiet time, longer than
       the 500-cycle acknowledgment bound. The epoch remains as a second
       guard.
     - ``+test=core_reset`` (two resets in succession), model/tsd_messages.m
   * - F1
     - Found by model/tsd_messages.m. A core holds one piece of a mapping,
       sends a fill for another piece, drops the first piece and sends a hint
       on the same port. The hint clears the bit that the fill has just set,
       the fill completes, and a later invalidation misses while the core
       uses the translation.
     - high
     - A fill that has not completed counts as an entry of its mapping, so
       no hint for that mapping is sent while it is outstanding
       (*Interface specification*, Eviction hint).
     - ``make model`` (messages_ordering, and the mutation run with the rule
       off); bench case ``hint_during_fill`` in ``+test=ordering``
   * - F2
     - Found by model/tsd_messages.m. A fill lost in a core reset never
       completes, and an old completion could match a reissued request that
       reused its transaction number.
     - medium
     - At a core-domain reset every requester abandons its outstanding
       fills and invalidations, reissues them with new transaction numbers
       and ignores completions of abandoned ones (*Interface
       specification*, Resets).
     - ``make model`` (messages_reset); bench case ``fill_lost_in_reset`` in
       ``+test=core_reset``

Review of the first full pass
-----------------------------

A second review read what the first full pass landed: the README, the
constraints, the flow and check scripts, the run records, the interface and
the layout and congestion pictures. It ran no flow. Findings V1 to V6 are
its cases, and each changed the design, the bench or the flow as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The fabric master, reset by the same ``fab_rst_n``, starts a NONSEQ
       write to a register at the first ``fab_clk`` edge after the port
       rises. The slave, still held by its reset synchronizer, answers
       OKAY, the register keeps its reset value, and a read-back differs.
     - high
     - The slave takes an address phase while its synchronized reset is
       still low and holds ``ahb_hreadyout`` low until it and the register
       crossing are out of reset, then serves it. The port level of
       ``fab_rst_n`` forces ``ahb_hreadyout`` high and ``ahb_hresp`` low
       during reset (*Interface specification*, Resets).
     - ``+test=fab_reset`` and ``+test=both_resets`` (cases
       ``write_at_edge_1`` to ``write_at_edge_5``, and the port levels at
       every edge of a reset); ``make fourstate`` (no unknown AHB output
       from the first edge after reset, with its planted fault)
   * - V2
     - A burst of requests of one type to one slice, with every port ready
       and acknowledgments at their shortest delay, runs at one request
       every three cycles for every type but the eviction hint, below the
       slice rate of one every two.
     - medium
     - The credit loop of the completion and multicast links was six
       cycles for two staging entries. The top now returns a freed entry's
       credit one cycle after the take, and the slice spends a credit still
       in its pin register, a loop of four cycles (*Plan*, RTL freeze and
       outline).
     - ``+test=slice_rate`` (figures ``slice_rate_*``, at least 0.5 per
       cycle for each of six request types)
   * - V3
     - The top's floorplan (mesh ports on the notch's inner edges, other
       ports on the top edge, four bands of pairs in R0 and MY, channels,
       partition pins on the spine edge, layers to M7) is held only by the
       scripts as written.
     - medium
     - ``scripts/check_floorplan.py`` holds the placed top to each item,
       in CI.
     - ``make ci`` (steps ``floorplan_top`` and ``floorplan_top_bad_input``,
       a request pin moved to the die's left edge)
   * - V4
     - Every top run since top-06-route left 1,436 router markers on the
       718 mesh pins, which the sign-off routing check does not count, so a
       new marker would hide among them.
     - low
     - The floorplan's obstruction over the notch ended on the die edge,
       where the pins end, so each pin touched it. Pulled back along the
       whole edge, it let wires end within the spacing of the die edge,
       which the sign-off routing check, holding the notch to the edge,
       flagged. It now keeps a window in front of each pin, 0.072 um deep
       and as wide as the pin and its spacing, and the other tracks among
       the pins are closed for 0.072 um inside the die. The final report
       fails on any shape of the top inside the notch.
     - run records top-09-notch and top-10-review (0 markers, sign-off
       ``routing`` passes); each top run's final report
   * - V5
     - The interface left five cases open: a request word sent while
       ``dir_ready`` is low, the replay order between sets, the pending
       entry chosen, ``cpl_data`` while ``cpl_valid`` is low, and an
       acknowledgment word whose record 0 is empty. Three mutants survived
       because no rule made their change visible.
     - medium
     - Each case is settled once in the *Interface specification* and in
       the reference model. The request ports drop a word that arrives while
       ``dir_ready`` is low (an RTL change). The slice's own bench checks its
       link ports, where the completion word's bit and the input queue's
       start-up credits are visible.
     - cases ``request_before_ready`` (``+test=core_reset``),
       ``replay_between_sets`` and ``entry_choice`` (``+test=ordering``),
       ``completion_data_held`` and ``ack_record0_empty``
       (``+test=slice_rate``, which runs the latency cases first), the mesh
       stop model's check of held completion data in every run, and
       ``tb/tsd_slice_tb.sv`` (``+test=links``)
   * - V6
     - ``make signoff`` had never run as one command. Its steps had been run
       one by one.
     - medium
     - ``make signoff`` runs the slice's checks beside the top's layout and
       the top's own checks beside its sign-off run. One run from a clean
       clone of commit dce0c31 passed every step, with SIGNOFF PASS at both
       levels.
     - run record top-10-review, ``runs/signoff.csv``

Review of the compact outline
-----------------------------

The plan's derivative with a narrower spine (*Plan*, sections Spine and
Compact outline) was reviewed before it was built. Findings C1 to C5 are its
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - R9's margin is 1.30 tracks a wire, not 1.23. The 2,196 wires at the
       hub's cut need 2,865 half-density tracks, 89 um, and M5 alone
       carries 830 wires on 900 half-density tracks at 86.4 um before the
       top's own straps, so the counted wires did not support an 86.4 um
       spine.
     - high
     - The spine was chosen from 88.896 um (the 89 um of the counted wires
       on the grid) to 103.68 um, narrowest first, at global route: no
       overflow and no spine square above release 1.1's 97.3%, then no
       marker after detailed routing. 88.896 um met them.
     - run record top-16-compact (each candidate's global route and
       congestion map, the compact top's detailed route); ``make
       spine-wires`` on both tops
   * - C2
     - Both tops' configurations included one file of 4,252 feed points in
       release 1.1's coordinates, 365 of them beyond x = 470 um. The mesh
       pin table was in die x, so the compact's pins, further left, failed
       it, and both builds wrote one hand-off folder. The CI floorplan check
       required a spine of at least 129.6 um.
     - high
     - Every outline-dependent file exists once for each outline: feed
       points written by ``make top-power-sources`` for each, floorplan
       bounds, hand-off folder and flat timing. The mesh pin table gives
       positions from the notch's inner corner.
     - one clean-clone ``make signoff RELEASE=--release`` passing
       ``tsd_slice``, ``tsd_top_eco1`` and ``tsd_top_compact``, then ``make
       views`` of both tops: passed at release 1.2 (run record
       top-18-release), with the two tops' sign-off runs one after the
       other, since side by side they ran out of memory (run record
       top-17-release)
   * - C3
     - The regular M7 pairs were anchored at the core's left edge and a
       further pair sat over each column's centre line, which on the right
       moves with the spine. At 93.504 um the centre-line VSS strap (380.672
       to 381.216 um) overlaps a regular VDD strap (380.704 to 381.248 um),
       and losing that pair raised the drop from 16.2 to 24.6 mV.
     - medium
     - On the compact outline the M7 pairs count from the column centre
       lines, each column's lattice reaching to the spine's middle, with at
       least half a pitch where the two meet (``flow/top/pdn.tcl``).
     - sign-off ``ir`` and ``lvs`` of ``tsd_top_compact``
   * - C4
     - The hub's registers centre in band 2, but flat timing checked the
       budgets of slices 0, 1, 6 and 7 on the late side only. A narrower
       spine shortens links by up to 21.6 um, which moves early arrivals at
       slices that were not checked.
     - medium
     - Every slice's budget is checked on both sides, late and early, for
       all eight slices, and the pairs of all four bands are reported
       (``scripts/flat_timing.tcl``).
     - ``make top-flat-timing`` on both tops, both modes and corners; ``make
       top-flat-timing-bad-input`` must fail
   * - C5
     - ECO 1 buffers the inputs with 70 um or more of routed port wire, and
       the 70 to 80 um class was off by up to 7.1 ps against a 7.2 ps
       tolerance. Before routing only an estimate exists, so a net estimated
       at 66 um that routes 14 um longer keeps up to 10.9 ps of error.
     - low
     - Every timed mesh input of the compact top gets a
       ``BUFx4_ASAP7_75t_L`` at its pin, placed by the flow before routing
       (``flow/top/mesh_input_buffers.tcl``).
     - ``make check-top-model-driven`` on the compact top at both corners

Review of the 1 GHz grade
-------------------------

The plan's derivative at 1 GHz (*Plan*, section 1 GHz grade) was reviewed
with its draft limits before it was built. Findings G1 to G5 are its cases.
E1 comes from a review of release 1.2 as it landed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A spine station on the multicast or completion link makes its credit
       loop six cycles over two staging entries, one word every three
       cycles, and the slice falls below one request every two cycles.
       Three entries on all eight links cost about 3,800 cells against
       3,780 left under the top's size bar.
     - high
     - Stations go first on the request and acknowledgment links, and a
       station on a credited output link comes with staging entries for its
       loop. The grade closed without any station, so the RTL is release
       1.2's.
     - the bench's ``slice_rate`` and ``workload`` runs on the grade's
       netlist: sign-off ``bench`` and ``gatesim`` of ``tsd_slice_ghz`` and
       ``tsd_top_ghz``
   * - G2
     - The draft scaled the mesh budgets with the period (349, 400 and
       451 ps). A mesh stop that keeps its 410 ps then fails the chip-level
       path by 61 ps while both sides meet their budgets.
     - medium
     - The grade's locked port budgets are the requirements' figures in
       picoseconds, as at 850 MHz.
     - sign-off ``sdc`` and ``slack`` of ``tsd_top_ghz`` at both corners;
       ``make top-flat-timing TOP_FINAL_VARIANT=ghz``
   * - G3
     - In func the scan inputs run from the top edge to a slice pin with
       300 to 338 ps of wire, so they need about 740 ps outside the slice,
       while an output stub of 220 ps leaves at most 745 ps. One figure for
       both directions leaves 7 to 45 ps.
     - medium
     - Partition budgets by direction and port group: 700 ps outside the
       inputs, 800 ps outside the scan inputs and 700 ps outside the
       outputs (*Partition budgets*, section 1 GHz grade).
     - ``make top-flat-timing TOP_FINAL_VARIANT=ghz``: all eight slices,
       late and early, both modes and corners; ``scripts/check_grades.py``
       in CI
   * - G4
     - 1.431% x 1.176 is 1.683%, not about 1.65%, above the top's 1.6%, and
       with the slice's 0.222% both levels reach 1.905%.
     - low
     - The grade's M8 and M9 straps are 2.0 um wide against 1.6 um. Sign-off
       reads 1.36% on VDD at 462 mW (power document, section 1 GHz grade).
     - sign-off ``ir`` of ``tsd_slice_ghz`` and ``tsd_top_ghz``; ``make
       top-targets TOP_FINAL_VARIANT=ghz`` for the drop of both levels
   * - G5
     - Without ``+period_ns`` the bench runs at 1.176 ns, so the power
       check's period item fails against 1.000 ns, and power and drop rest
       on 850 MHz activity, about 15% low.
     - low
     - The grade's design files, written by ``scripts/grade_designs.py``,
       pass ``+period_ns=1.0`` to every bench run; CI checks that they match
       their generator.
     - sign-off ``power`` and ``ir`` of both grade configurations
   * - E1
     - Hold on the compact top is repaired after routing because the mesh
       input paths extract about 10 ps faster than the estimate used by the
       repairs after the tree and after global routing (457 buffers, 904
       nets routed again). At 1 GHz the same error moves setup.
     - medium
     - The grade estimates wires with per-layer resistance and capacitance
       fitted against extraction on each level (``flow/rc``). The mean hold
       error of the mesh inputs fell from 3.2 to 1.2 ps, but single nets
       still err by up to 10 ps, because the estimate picks other layers
       than the router, so the routed hold repair stays (listed as open).
     - run record ghz-02-rc: correlation of estimated and extracted slack
       on the 200 worst endpoints, setup and hold, both levels, before and
       after
