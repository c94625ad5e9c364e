Protocol models
===============

The ordering rules of the sharer directory are checked by two Murphi models,
run by the explicit-state checker Rumur. The message model
(``model/tsd_messages.m``) contains the cores with their TLBs, the mesh stop,
one directory slice and the tracker, and exchanges whole messages. The pipeline
model (``model/tsd_pipeline.m``) contains one slice cycle by cycle, from its
input queue through S0, S1 and S2 to the pending table. Both are written from the
*Interface specification* and check its rules, not the RTL.

``make model`` builds and runs every configuration below and fails if any of
them reports an error, a deadlock or a violated liveness property. Each model
file holds its full-size constants. A run overrides some of them in a copy under
``build/model``, because the checker fixes constants when it generates the
verifier. Every verifier runs on two threads.

Message model
-------------

The model contains:

* two cores with one request port each (cores 0 and 1 use ports 0 and 1), and
  a TLB that holds at most one copy of each translation. A copy is empty,
  waiting for its fill completion, cancelled, or in use;
* invalidation requesters, which change a page table entry and send an
  invalidation by address or by ASID on either port;
* the mesh stop, which holds request credits, merges acknowledgments per tag
  into records of any count, discards acknowledgments while it sees
  ``dir_ready`` low, and samples ``dir_ready`` one step late;
* one slice with one set of one way and two pending entries, and two
  translations of one ASID, so that every request of the model collides. A
  request is accepted, parked or executed in one step;
* the tracker with one entry, which also sends the start-up flush;
* core-domain resets and mesh stop resets (``mesh_ready`` low), the epoch, the
  quiet time and the start-up flush, and one tag parity fault.

Every message is checked against the state that receives it. A request word
arriving while ``dir_ready`` is low, a record that names a free or parked entry
or counts past its mask, a completion nobody waits for and a multicast word that
reuses a tag still held by a core are all errors, although the slice would only
drop and count some of them.

Two rules of the requesters are not stated by the specification, and the model
assumes them (see Findings):

* a core sends no eviction hint for a mapping while a fill of that mapping is
  outstanding;
* at a reset, when the mesh stop sees ``dir_ready`` fall, every requester
  abandons its outstanding requests, reissues them with a new txn and ignores
  completions of abandoned txns. The model drops those completions at once.

The timing bounds are modelled as guards. The quiet time ends only after every
multicast word sent before the reset has been acted on, since 512 cycles exceed
the 500-cycle acknowledgment bound. The reset ends only after the mesh stop has
seen ``dir_ready`` low, since a reset lasts at least 16 cycles.

Pipeline model
--------------

The model contains the top's credit count for the slice's request link, a
one-word input queue, S0, S1, S2, the pending table with its two decrement
ports, the parked queue in arrival order, the pseudo-LRU bits and the sharer
words. One rule is one rising edge of ``core_clk``. The acknowledgment link
brings zero, one or two records in each cycle, for one entry or two, with any
count that the mesh stop holds. Between edges the cores send fills and hints,
the requesters send invalidations, and the cores act on multicast words in any
order.

S0 takes the oldest replayable parked request, else the queue head. It accepts
only in a cycle in which S1 holds nothing, which gives the two-cycle SRAM
cadence. It matches the set against pending entries, parked requests and the
requests in S1 and S2, reserves an entry for every fill, hint and invalidation by
address, and either parks the request or passes it to S1. S1 reads and writes the
set in one cycle. S2 sends the multicast word, the completion record and starts
the entry counting. No other stall or bypass is modelled.

A core-domain reset clears the slice and the top's credits, clears the SRAMs in
one cycle and then returns the queue's credit. The start-up flush is taken as
done at the reset (every core drops every copy), and acknowledgments from before
the reset are taken as discarded outside the slice, as the message model checks.

Properties
----------

Both models check:

* ownership: every core that holds a translation whose fill has been written
  is recorded in the translation's way, or has an invalidation of it on the
  way. A way that failed parity counts as recording every translation;
* the completion rule: when an invalidation or a victim invalidation completes,
  no core still holds a copy whose fill was accepted before the invalidation
  was accepted. Copies dropped for any reason in between are excused;
* no lost or duplicated completion: a second completion for one request is an
  error, and the liveness property below covers lost ones;
* freedom from deadlock: the verifier's own check, and the liveness property
  that from every state a state can be reached in which no request is
  outstanding, no entry is in use and every port is empty.

The message model also checks:

* the fill-race rule: when a requester receives its completion, no core uses a
  copy read before the page table change, and no copy that was still waiting
  then is ever used;
* stale acknowledgments: a record that carries an acknowledgment of a word sent
  before a reset and passes the epoch check is an error;
* the request credits: the mesh stop's count and the buffer always add up to
  the depth once start-up is over, and never exceed it.

The pipeline model also checks:

* order: a fill or invalidation by address never leaves S0 for S1 while an
  older fill or invalidation of its set is parked;
* the victim entry (design review R3): a fill that evicts a victim with holders
  in S1 holds a pending entry;
* the request link credits: credits, queue words, pulses in flight and credits
  still to return add up to the queue depth.

Runs and results
----------------

The figures come from ``make model`` on the 15-core build machine, two
verifier threads, with Rumur 2025.02.02. The time is the verifier's alone. Each
build of a verifier adds about 20 s of compilation, so the message model takes
about 4 minutes and the pipeline model about 3.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 8 10

   * - run
     - configuration
     - states
     - time
     - liveness
   * - messages_ordering
     - two requesters, invalidations by address only
     - 767,719
     - 54 s
     - proven
   * - messages_tracker
     - one requester, also invalidations by ASID
     - 762,203
     - 18 s
     - not run
   * - messages_parity
     - one requester, one tag parity fault
     - 825,880
     - 17 s
     - not run
   * - messages_reset
     - one requester, two resets, the second during the start-up of the first
     - 946,805
     - 75 s
     - proven
   * - pipeline_one_set
     - one set of two ways, three translations, two requesters, one reset
     - 1,188,381
     - 111 s
     - proven
   * - pipeline_two_sets
     - two sets of one way, three translations, two requesters
     - 354,948
     - 33 s
     - proven

No run found an error. The states are counted after symmetry reduction over
the cores and translations, and in the message model the requesters.

Counterexamples
---------------

The models check the specification as written plus the two requester rules
above. To show that each rule is needed and that the checks can fail, every
model has rule switches, and ``make model-mutants`` turns them off one at a time
and requires an error from each. Every trace below is short and each is a
directed bench case of the named run, which prints ``CASE name PASS`` or
``CASE name FAIL`` for it. All of them pass on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 44 24 14

   * - rule off
     - shortest trace found
     - rule it makes necessary
     - bench case
   * - parking behind a pending entry (message model)
     - Core 0's fill of A evicts B, whose holder is core 0, and the victim
       invalidation waits for core 0. An invalidation of B arrives, misses and
       completes while core 0 still holds B.
     - Pending table and parking (design review R2, second order)
     - ``inv_behind_victim``, ``+test=ordering``
   * - set match against pending entries (pipeline)
     - INV(P) hits and waits for core 1. A second INV(P) from another
       requester misses and completes at once.
     - Pending table and parking (R2, first order)
     - ``inv_behind_inv``, ``+test=ordering``
   * - set match against S2 (pipeline)
     - INV(P) is in S2 and its entry is not yet counting. The next INV(P)
       reaches S0 two cycles after it, reads the cleared way, misses and
       completes as the first word leaves.
     - the S2 term of the S0 set match
     - ``inv_two_cycles_apart``, ``+test=ordering``
   * - entry reserved for every fill (pipeline, two sets)
     - Both entries hold an invalidation and a parked fill of set 1. A fill of
       set 0 evicts a victim with a holder in S1 and finds no free entry.
     - reservation in S0 (R3)
     - ``victim_table_full``, ``+test=ordering``
   * - re-read after the fill completion
     - A core walks A and sends its fill. The page table entry changes and
       INV(A) misses and completes. The fill is then recorded and completes,
       and the core uses the old translation.
     - Fill, the second read (review case S1)
     - ``fill_race``, ``+test=ordering``
   * - cancellation of a waiting fill
     - Core 1's fill of A is recorded. Core 0's fill of B evicts A, and the
       victim word reaches core 1 before its fill completion. Without the
       cancel, core 1 uses A while the directory no longer records it.
     - Fill, an invalidation between request and completion cancels it
     - ``victim_before_fill_completion``, ``+test=ordering``
   * - no hint while a fill is outstanding
     - see Findings, F1
     - proposed rule F1
     - ``hint_during_fill``, ``+test=ordering``
   * - invalidate-all of a failed way
     - Core 1's fill of A is recorded and the tag word fails parity. Core 0's
       fill of A finds the failed way, invalidates it, and core 1 keeps A
       unrecorded.
     - Tag parity errors (S5)
     - ``parity_fill_flush``, ``+test=parity``
   * - epoch check, with a quiet time below the acknowledgment bound
     - A victim word is in flight at a core-domain reset. ``dir_ready`` rises
       before the core acts, and the core's acknowledgment reaches the slice
       with nothing to stop it from counting for the reused entry.
     - Epoch (R5)
     - ``stale_ack_one_reset``, ``+test=core_reset``
   * - quiet time longer than the acknowledgment bound
     - As above with two resets in succession, so the epoch is back at its old
       value and the stale record passes the epoch check.
     - Link start-up, the 512-cycle quiet time (S6)
     - ``stale_ack_two_resets``, ``+test=core_reset``
   * - discard while ``dir_ready`` is low
     - A core acknowledges just before two resets in succession. The mesh stop
       keeps the record and delivers it after ``dir_ready`` rises.
     - Link start-up, the mesh stop's discard (S6)
     - ``stale_ack_two_resets``, ``+test=core_reset``
   * - start-up flush
     - Core 1 uses A, the mesh stop is reset, the directory restarts with empty
       sets and returns request credits, and core 1 holds A unrecorded.
     - Resets, the start-up flush before request credits (S3, S4)
     - ``flush_before_credits``, ``+test=mesh_reset``
   * - zero credits while the peer is not ready
     - The mesh stop keeps its request credits through a core-domain reset and
       sends a fill before the start-up flush has completed.
     - Link start-up (R4)
     - ``credits_after_reset``, ``+test=core_reset``
   * - ``mesh_ready`` low as a core-domain reset
     - The mesh stop is reset alone and comes back with no request credits,
       which the directory never returns.
     - Resets, the ``mesh_ready`` rule (S4)
     - ``mesh_stop_reset_alone``, ``+test=mesh_reset``
   * - reissue after a reset
     - A fill in a port buffer is lost in a reset. Its core waits for the
       completion forever (liveness).
     - proposed rule F2
     - ``fill_lost_in_reset``, ``+test=core_reset``

Two guards turn out to be covered by the other rules, and ``make
model-mutants`` also checks that the runs still pass without them:

* the epoch check. With the discard while ``dir_ready`` is low and the quiet
  time above the acknowledgment bound, no acknowledgment from before a reset
  reaches the directory (messages_reset passes with the same 946,805 states).
  The epoch remains a second guard, as the specification intends;
* the S0 set match against parked requests. Parked requests replay ahead of new
  requests and only once nothing is pending or in flight for their set, so a
  new request cannot pass one (pipeline_one_set passes). The third order of
  review finding R2 (an invalidation passing a parked fill) is therefore stopped
  twice, and ``inv_behind_parked_fill`` stays in ``+test=ordering``.

Findings
--------

F1. An eviction hint may overtake its own fill. The specification lets a core
send a hint once it has dropped its last TLB entry of a mapping. A fill that has
not completed is not yet an entry, so a core that holds one piece of a mapping,
sends a fill for another piece and then drops the first may send the hint. Both
go on one port in order. The fill sets the core's bit, the hint clears it and
the way becomes invalid, the fill completion arrives and the core uses the
translation while no sharer is recorded. A later invalidation misses and
completes. Parking cannot help because the order is correct. We propose for
*Interface specification*, Eviction hint: "A fill that has not completed counts
as an entry of its mapping. A core sends no hint for a mapping while a fill of it
is outstanding, and sends the hint after the fill completes if it then holds no
entry."

F2. Fills lost in a reset. The specification asks requesters to reissue
invalidations whose completion was lost, and says nothing about fills. A fill
that is in a port buffer or the slice at the reset never completes. A completion
sent before the reset can also still reach a requester that has reissued, and
would be taken for the new request if the txn were reused. We propose for
*Interface specification*, Resets: "At a reset of the core domain every
requester abandons its outstanding fills and invalidations, reissues them with
a new txn after the request credits return, and ignores completions of
abandoned txns." The start-up flush cancels any abandoned fill, so a late
completion of one is harmless.

What the models leave out
-------------------------

The message model leaves out:

* a third core. With two cores each has its own port, which keeps the cores
  symmetric, and three cores did not fit the time;
* more than one way, set, slice or tracker entry, port buffers deeper than one
  word, the hash router and the dispatch queues;
* the latency of credit pulses, and credits on the multicast, completion and
  acknowledgment links, which are taken as always available;
* runs that combine two requesters, invalidations by ASID, a parity fault and
  resets. Each was checked with the others at their smallest;
* a reset after a completed start-up, or a second reset long after the first;
* invalidations by VMID and of unknown size, which behave as invalidations by
  ASID here, and the fabric domain, the AHB-Lite slave and the configuration
  ring;
* liveness in the tracker and parity runs, which rely on the verifier's
  deadlock check.

The pipeline model leaves out:

* a third pending entry (about twenty times the states), input queues deeper
  than one word and the link registers in front of the queue;
* stalls of S2 for multicast or completion credits, and the completion queue;
  completions reach their requesters at S2;
* parity, the tracker and the epoch, which the message model covers;
* the 256-cycle SRAM clear, shortened to one cycle;
* sets of two ways together with a second set, and more than one reset.
