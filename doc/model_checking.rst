==============
Model checking
==============

The failover protocol and the slice pipeline that carries it were model-checked
before the slice RTL was written. Two Murphi models are checked with rumur. The
message model follows every transfer between the queue manager (QM), one slice
and the top, with each step atomic. The pipeline model follows one slice cycle
by cycle, with every table that the pipeline reads and writes. Both are run at
the smallest size at which requests meet on one cell, one bank, one list entry
or one link. The rules that the models added, listed under Findings and
Decisions, are part of the specification.


Running the models
==================

``make model`` runs every configuration below and fails when a model that must
pass finds an error, when a broken configuration passes, when a run exceeds
300 seconds, or when rumur is missing (Debian package ``rumur``). It is not
part of CI. The generated C is compiled with ``cc -O2 -mcx16 -pthread`` and
each verifier runs on two threads. Output goes to ``build/murphi/``, one log
per configuration with the counterexample trace of a failing run.

Configurations are selected by constants at the head of each model, which
``make model`` rewrites in a copy: ``ECO`` (base design or ECO revision),
``MUTANT`` (0 for the specified design, any other value breaks exactly one
rule), and in the pipeline model ``PROGRESS``, ``ENQUEUES``, ``CELLS``,
``BANKS``, ``LIST_DEPTH``, ``PLANS``, ``OWED`` (dequeues that the QM may owe at
once) and ``RTL_REREAD`` (the slice as built).

.. list-table:: Last run of ``make model`` (30 min 57 s of runs, 37 min 53 s of wall time,
   with sign-off runs sharing the machine)
   :header-rows: 1

   * - Configuration
     - Expected
     - Result
     - States
     - Rules fired
     - Time
   * - message model
     - pass
     - pass
     - 124,022
     - 386,074
     - 4 s
   * - pipeline, base design
     - pass
     - pass
     - 1,132,934
     - 10,136,301
     - 151 s
   * - pipeline, ECO revision
     - pass
     - pass
     - 1,005,199
     - 9,201,353
     - 117 s
   * - pipeline, progress (one enqueue)
     - pass
     - pass
     - 12,206
     - 106,673
     - 5 s
   * - pipeline, slice as built
     - pass
     - pass
     - 1,394,102
     - 9,648,235
     - 184 s
   * - pipeline, slice as built, progress (one enqueue)
     - pass
     - pass
     - 17,397
     - 120,282
     - 11 s
   * - pipeline, slice as built with the ECO
     - pass
     - pass
     - 1,223,978
     - 8,533,717
     - 181 s
   * - pipeline, slice as built with the ECO, progress (one enqueue)
     - pass
     - pass
     - 16,278
     - 112,791
     - 9 s
   * - pipeline, slice as built, one bank of two cells, three enqueues
     - pass
     - pass
     - 1,489,224
     - 9,549,475
     - 130 s
   * - pipeline, progress, list of one entry, QM owing up to two dequeues
     - pass
     - pass
     - 261,362
     - 1,852,857
     - 118 s
   * - pipeline, ECO revision, progress, list of one entry, QM owing up to two
       dequeues
     - pass
     - pass
     - 256,040
     - 1,830,251
     - 148 s
   * - pipeline, slice as built, progress, list of one entry
     - pass
     - pass
     - 313,299
     - 1,616,923
     - 118 s
   * - pipeline, slice as built with the ECO, progress, list of one entry
     - pass
     - pass
     - 293,723
     - 1,512,268
     - 70 s
   * - pipeline, slice as built, progress, list of one entry, QM owing up to
       two dequeues, one plan
     - pass
     - pass
     - 311,099
     - 2,131,616
     - 76 s
   * - pipeline, slice as built with the ECO, progress, list of one entry, QM
       owing up to two dequeues, one plan
     - pass
     - pass
     - 287,860
     - 1,970,322
     - 54 s
   * - message model without route_hold (``MUTANT=2``)
     - fail
     - fail
     - 16,934
     - 47,016
     - 0 s
   * - pipeline with a dequeue that neither waits for nor merges into an older
       enqueue of its cell (``MUTANT=3``)
     - fail
     - fail
     - 14,491
     - 65,123
     - 1 s
   * - slice as built, one bank of two cells, enqueue moved while a re-read of
       its cell is pending (``MUTANT=7``)
     - fail
     - fail
     - 1,374,542
     - 8,425,424
     - 68 s
   * - slice as built, sweep read of a cell whose dequeue waits in its port
       (``MUTANT=8``)
     - fail
     - fail
     - 565
     - 1,928
     - 0 s
   * - slice as built, enqueue after plan_close not held for the reads of its
       cell (``MUTANT=9``)
     - fail
     - fail
     - 787,669
     - 4,924,844
     - 61 s
   * - slice as built, re-read slot not cleared by an enqueue after plan_close
       (``MUTANT=10``)
     - fail
     - fail
     - 1,392,015
     - 9,622,060
     - 126 s
   * - slice as built with the ECO, hit read kept without its clear
       (``MUTANT=11``)
     - fail
     - fail
     - 4,419
     - 14,011
     - 1 s
   * - slice as built with the ECO, kept read holding off a move
       (``MUTANT=12``)
     - fail
     - fail
     - 62,310
     - 269,750
     - 4 s
   * - pipeline, progress, list of one entry, QM owing up to two dequeues,
       dequeue waiting behind a waiting enqueue of its cell (``MUTANT=13``)
     - fail
     - fail
     - 247,028
     - 1,757,824
     - 98 s
   * - slice as built, progress, list of one entry, dequeue waiting behind a
       waiting enqueue of its cell (``MUTANT=13``)
     - fail
     - fail
     - 310,598
     - 1,601,894
     - 122 s

State counts of a run on two threads vary by a few percent between runs,
because the threads share the search. A failing run stops at the first error
that a thread finds, so its count can vary by a factor of two.


Message model
=============

The message model contains two cells, two destinations, three links, two plan
groups and a list of two entries. Destination 0 is reached by links 0 and 1,
destination 1 by links 0 and 2, and the map starts with both destinations on
link 0. Links fail at most twice and recover at most once, so a run can hold a
plan with two alternates, a plan with no alternates (every destination
stranded) and a replan of the stranded set.

The QM presents enqueues of free cells with any non-empty mask, sends one
destination at a time on a live link and reports it with a dequeue, accepts
return copies and accepts route beats. It keeps per cell and link the copies it
has queued. When a link goes down the QM loses every copy queued on it. The
slice keeps the residues, the latched plan, the move window, the sweep pointer,
the list and the return register, and takes enqueues, dequeues and the top's
pulses. The top holds the pending set, the stranded set and the map, builds a
plan atomically (lowest link index on a tie, loads equal), and runs the
sequence plan_load, sweep_done, route_hold, enq_quiet, route beats, plan_close
and drained. Pulses from the top to the slice pass through a two-entry queue.
The top reads a status only once its last pulse has been taken, which stands
for the 8-cycle rule.

A message that the receiving state does not expect stops the run with an
error: plan_load while a plan is open, route_hold outside the move window,
plan_close without route_hold, a return copy for a cell that is not queued, a
list entry that matches no group of the plan.

Properties:

* No destination receives a cell twice, checked when a copy is sent, and a
  return copy never carries a destination that the QM has already sent or has
  queued on a live link.
* A queued cell's residue holds every destination that it still owes
  (invariant).
* From every reachable state, a state can be reached in which the top is idle
  with no pending link and every owed destination is either sent or stranded.
  This covers deadlock and loss, including a plan with no alternates and a
  second fault while return copies are stalled.

The model leaves out the route map unit's deferral past eight alternates,
load buckets other than equal, more than one slice, the AHB-Lite table port,
resets, and the synchronizer lag between the QM's view of a link and the top's.
A failed link that comes up before the plan for its failure has completed is
kept down in the model until then, so the engine's handling of that case
(Interface, QM obligations, rule 7) is not checked here.


Pipeline model
==============

The pipeline model contains two banks of two entries (four cells), two
destinations, two groups and a list of two entries. Every table of the slice is
present: the banks, the bank-pin registers, the bank outputs, R, W, the list,
the return register, the sweep pointer, the credits, the replay slots, the
enqueue and dequeue port registers and the initialisation pointer. Timing
follows the specification: bank-pin registers load at edge k, the bank
operates at edge k+1, R or W captures at edge k+2 and the entry enters the list
at edge k+3. A dequeue makes its list update in the cycle after it loads its
port register, and its write-back lands five edges after that at the
earliest. Banks power up holding ones so that a missed initialisation write is
seen.

An enqueue waits for the older dequeues of its cell. A dequeue accepted behind
an enqueue of its cell that still waits in its port register takes its
destinations out of that enqueue's mask and leaves its port without a bank
access, as if the enqueue had been written and the dequeue applied. It waits
only in a cycle in which the enqueue is granted its bank, and its list update
is made as for any other dequeue (MC10).

One rule fires per clock edge. Its parameters are the QM's inputs for the next
cycle (a new enqueue, a new dequeue, ``ret_ready`` and the acceptance of the
last route beat), so that every interleaving of requests with the pipeline
cycle is covered. A top sequencer issues two plans in a row: plan 1 puts
destination 0 in group 0 and destination 1 in group 1, plan 2 puts both in
group 0. Its pulses take effect at the next edge and it reads status two edges
later.

The QM holds a presented dequeue until it is accepted and takes no copy of a
cell (``ret_ready`` high while the return register holds that cell) while it
owes a dequeue of that cell, presented or not. It owes one dequeue at a time,
or two with ``OWED`` set to 2, of which it presents the older.

A reference runs beside the pipeline. It holds each cell's residue as seen at
the ports, the destinations that the current plan must return and those
already returned. It is updated at the handshakes, so a copy accepted after a
dequeue was accepted is an error even where the pipeline has not yet applied
the dequeue.

Properties:

* No destination of a cell is returned twice within a plan.
* No returned destination has already been dequeued, and no copy carries a
  destination outside its group or outside the moved set of the plan.
* When the top sees drained, every destination that the plan must move has
  been returned (nothing lost).
* A bank entry equals the reference residue whenever no enqueue or dequeue of
  that cell is pending (residues correct).
* plan_load, route_hold and plan_close arrive only in the states that expect
  them.
* In the progress configurations, the top completes every plan from every
  reachable state (no deadlock or livelock).

The first pipeline configuration, with enqueues of any mask, dequeues of any
mask and no bound on the number of enqueues, had reached 20 million states
after 30 minutes. To finish within five minutes the model was cut down:
enqueues carry every destination, dequeues carry one destination, at most two
enqueues are presented in a run, and the progress property is checked with
one enqueue, because its second pass over the states runs at about a
thousand states a second. A second set of progress configurations presents
two enqueues on two cells, one in each bank, with a list of one entry. This is
the smallest size at which a moved enqueue that waits for a credit, a dequeue
of its cell and a copy of the other cell meet (MC10). The slice as built
finishes with two owed dequeues only with one plan. These configurations leave
out a wait that needs a second list entry, a third cell or a third enqueue, and
in the slice as built a second owed dequeue together with the second plan. The
model leaves out resets in mid-traffic, list depths other than one and two,
more than two owed dequeues, more than two groups, AHB-Lite and scan, and the
physical timing of the 50 ps early bank clock.


Slice as built
--------------

With ``RTL_REREAD`` set, the pipeline model follows the slice RTL cycle by
cycle in place of its own move on arrival, read issue and bank order. Every
other part of the model, the reference and the properties are unchanged, and
the progress property is checked as before. The following parts of the RTL are
modelled as built:

* Each port has its P register and a hold register, with the port age and the
  wait for a dequeue of the cell in the read, data or W stage. An enqueue
  waits while its age counts an older dequeue of its cell. The dequeue at the
  head of its port whose age counts an older, still waiting enqueue of its
  cell takes its destinations out of the youngest such enqueue's mask, in P or
  hold, and leaves the port without a bank access. It waits only in a cycle in
  which that enqueue is granted its bank, and its list and return register
  update in its first P cycle is unchanged (MC10).
* The bank order is write-back, re-read slot, pointer, and then enqueue write
  and dequeue read taking turns. A moved enqueue that finds no credit and the
  pointer take turns for credits.
* No sweep read or re-read is issued for a cell whose dequeue is in P, hold,
  read, data or W, nor for a bank that takes a write-back, nor in a cycle in
  which a dequeue of the cell is accepted.
* A read is stale when it is in the bank in the L cycle of a dequeue of its
  cell. It is dropped at L and its cell takes a re-read slot, or merges into
  the slot that the cell already has.
* An enqueue whose cell the pointer has passed is moved on arrival unless a
  re-read of its cell is pending in a slot or as a stale read in R. It is
  written to its bank and takes a list credit and a re-read slot.
* The pointer issues only while a credit is free and the filled slots and the
  reads in flight are fewer than the slots. Credits are taken a cycle late,
  an empty entry returns its credit a cycle late, and a merged stale read
  returns its own.
* The list keeps entries emptied by dequeues until they reach the head, and
  the head gives no copy in the L cycle of a dequeue of its cell. The return
  register withholds a copy of the cell of a dequeue in its L cycle.
* ``sweep_done`` ignores the re-reads of moved enqueues.
* After ``plan_close`` an enqueue waits while a read of its cell is at the
  bank or stale in R, and its write clears the re-read slot of its cell,
  whose credit returns a cycle late (MC9).

The slot count is scaled with the list to two slots. The RTL's own checks
become assertions: a stale read or a moved enqueue that finds no free slot,
both taking the same slot, a credit returned twice, and a list entry written
without a credit. To finish within five minutes the configuration runs with
three cells (cells 0 and 2 share bank 0), so requests still meet on one cell
and on one bank. A second configuration puts two cells in one bank and
presents three enqueues, so that a cell can be queued, emptied and queued
again while another cell's write-back takes the bank. The initialisation
timing is the model's own, one cycle later than the RTL's.

Every property holds, including progress. Without the MC9 rule the slice as
built failed with MC9 (see Findings), and each half of the rule removed
alone fails with it again (see Broken rules).

With ``ECO`` set as well, the model follows the ECO revision of the slice. A
read that a dequeue makes stale in its L cycle is kept, loses that dequeue's
mask on its way into R and enters L like any other read, so it takes no
re-read slot and holds off no move. Every property holds, including progress.
The ECO without the clear returns a dequeued destination, and an ECO whose
kept read still holds off a move loses the moved destinations of an enqueue
granted while that read is in R (see Broken rules).


Decisions made while writing the models
=======================================

The plan and the design decisions left these choices open. The models fix
them as follows.

* Bank priority, highest first: initialisation write, dequeue write-back, sweep
  read (a pending replay before the pointer), dequeue read, enqueue write. The
  write-back never waits, and the sweep takes one read a cycle when it has a
  credit.
* L takes up to two entries in a cycle, the sweep entry from R first and then
  an enqueue moved on arrival. Each takes its own list credit.
* An entry entering L loses the destinations that list entries of its cell
  already hold.
* In the cycle of a dequeue's list update, the copy loaded into the return
  register is formed from the list head after that update.
* A list entry leaves when its last copy is loaded into the return register.
* The QM routes a cell by the routes that it holds when the enqueue is
  accepted, not when it is presented, and presents a dequeue of a cell only
  after that cell's enqueue was accepted.
* The QM does not accept a return copy of a cell while it owes a dequeue of
  that cell, presented or not. Without this rule a destination that the QM has
  sent, but whose dequeue the slice has not yet taken, is returned and sent
  again.

The rules about the QM are QM obligations in Interface. The slice as built
takes two of the other choices differently, both within what Interface leaves
free. Its bank order is write-back, re-read slots, pointer, and then enqueue
write and dequeue read in turn. An enqueue moved on arrival is written to its
bank and read back through a re-read slot, so L takes one entry a cycle, and a
dequeue behind that enqueue reaches the bank before the re-read. The
specification describes the slice as built, and the slice-as-built
configuration of the pipeline model checks these choices (see Slice as
built).


Findings
========

Each finding gives the counterexample, the rule that it put into the
specification and the bench case that it became. Cycle numbers in the bench
cases count fabric cycles from the first cycle in which the slice holds the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Counterexample
     - Rule
   * - MC1
     - Link 0 fails. The plan moves destination 1 to link 2. Link 0 recovers
       before the QM has accepted the route beats, and the QM accepts an
       enqueue of cell 1 with destination 1, routing it by its old route to
       link 0, which is up again. The sweep moves destination 1 of cell 1 and
       returns it on link 2, so destination 1 is sent twice.
     - When a link goes down, the QM removes it from its routes. A destination
       without a route gets no copy from a new enqueue and stays in the
       residue until a route beat names a link for it.
   * - MC2
     - With MC1 in place, link 1, an alternate of the running plan, fails
       during the sweep and recovers before the QM accepts the copy
       (cell 1, link 1, destination 0). The QM queues it on the live link.
       The next plan, for link 1, sweeps cell 1 and returns destination 0
       again. The route port carries no plan number, so neither the QM nor
       the slice can tell a copy of the earlier plan from one of the later.
     - The link layer and the QM send no copy on a link that has gone down
       until the plan for its failure has completed (top idle with the link
       no longer pending), even when the link is up again before then. This
       is an obligation of the link layer and the QM.
   * - MC3
     - Link 2, an alternate of plan 1, fails before the QM accepts its route
       beat. The beat gives destination 1 a route to link 2 again. Plan 2
       finds destination 1 stranded. When link 2 recovers, a new cell is
       routed on link 2 and the replan of the stranded set returns it as
       well.
     - A route beat that names a link which is down leaves the destinations
       of its mask without a route.
   * - MC4
     - Pipeline, base design. Cell 2 is free. Its enqueue waits in the port
       register while the sweep takes the bank for the read of entry 2, then
       is granted and, the pointer being past it, is moved on arrival. A
       dequeue (2, destination 0) of the new cell loads its port register at
       the edge at which the sweep read reaches the bank, so the read is
       stale and is replayed. The replay reads destination 1 after the
       write-back and returns it a second time.
     - An enqueue moved on arrival supersedes every older sweep read and
       replay of its entry, which saw the free cell. Such reads are dropped
       at L without a replay, and the replay slots of that cell are cleared.
       The slice as built gets the same outcome from one re-read slot per
       cell, and it moves no enqueue while a re-read of its cell is pending.
   * - MC5
     - Pipeline, ECO revision. Cell 2 owes both destinations. Dequeue
       (2, destination 0) is in W when the sweep read of entry 2 reaches the
       bank, at the same edge as dequeue (2, destination 1) loads the port
       register. The ECO captured one dequeue mask, so R kept destination 1,
       whose dequeue had made its list update while the read was still in
       the bank. Destination 1 was returned after its dequeue.
     - The ECO clears from R the masks of every dequeue of the cell that is
       open at the edge of the sweep read. In the model's bank order two can
       be open (one writing back and one waiting in the port register). The
       slice as built issues no read while a dequeue of its cell is on its
       way to the write-back, so only the dequeue accepted as the read
       reaches the bank can hit it, and its mask is taken from P.
   * - MC6
     - Pipeline. The residue check failed two cycles after reset: the model
       raised init_done when the last initialisation writes were issued, one
       edge before they reached the banks.
     - init_done, and with it ``enq_ready`` and ``deq_ready``, rise only after
       the last initialisation write has landed.
   * - MC7
     - Pipeline. Cell 3 was emptied by a dequeue and enqueued again while
       that dequeue's write-back was in flight, and the QM then dequeued
       destination 0 of the new cell. The model's first age rule let this
       younger dequeue pass the held enqueue. It read the old zero residue,
       and the enqueue then overwrote its write-back.
     - Each port register holds an age bit (enqueue behind a dequeue of its
       cell, dequeue behind an enqueue of its cell). An enqueue waits for the
       older dequeue of its cell. A dequeue behind a waiting enqueue of its
       cell takes its destinations out of that enqueue's mask and leaves its
       port without a bank access, and it waits only in a cycle in which the
       enqueue is granted its bank (MC10).
   * - MC9
     - Pipeline, slice as built, plan 2. An enqueue of cell 0 is moved on
       arrival and its re-read slot waits behind two dequeues that empty the
       cell. The last route beat is taken and plan_close reopens the enqueue
       port while the slot is still filled. A new enqueue of cell 0 is
       accepted as the slot's re-read reaches the bank, and a dequeue of the
       new cell makes that re-read stale, so the cell takes a slot again. The
       next re-read finds the new residue, and destination 1 of a cell
       enqueued after plan_close is returned although the QM routes it by
       the new routes.
     - After plan_close an enqueue waits in its port while a read of its
       cell is at the bank or stale in R, and its write clears the re-read slot
       of its cell. The old cell is free, so that re-read would find nothing
       to move. Waiting for the slot as well deadlocks: a dequeue of the new
       cell waits behind the enqueue and holds the re-read back.
   * - MC10
     - Pipeline, slice as built, a list of one entry, plan 1, with the younger
       of two requests of one cell always waiting. Cell 1 is enqueued with
       both destinations before the pointer reaches it. Cell 0 is enqueued
       after the pointer has passed it while the pointer's read of cell 1
       holds the only credit, so the enqueue is to be moved on arrival and
       waits for a credit in the hold register. Dequeue (0, destination 1)
       is accepted behind it and moves to the hold register, so ``deq_ready``
       falls. The read of cell 1 enters the list, and the head loads the copy
       (cell 1, group 0, destination 0) while the entry keeps group 1 and its
       credit. The QM presents dequeue (1, destination 1), which is never
       accepted, and takes no copy of cell 1 while it owes that dequeue. No
       credit returns and the plan never completes. The model's own pipeline
       stops in the same way when the QM presents dequeue (0, destination 0)
       and owes the dequeue of cell 1 behind it. With one owed dequeue it
       stops through a replay, which holds the only credit and is not issued
       while the dequeue behind the enqueue is open.
     - A dequeue never waits on an enqueue of its cell. The dequeue behind a
       waiting enqueue of its cell takes its destinations out of the youngest
       such enqueue's mask, in P or hold, and leaves its port without a bank
       access, as if the enqueue had been written and the dequeue applied. It
       waits only in a cycle in which that enqueue is granted its bank, and
       its list and return register update in its first P cycle is
       unchanged. A moved enqueue that waits for a credit then holds neither
       the dequeue port nor, through the QM, the return port.

Two more counterexamples came from faults of the model alone: a read of an
unset pulse in the message model's pulse queue, and a route beat read from an
unused group when a plan had no groups. Neither changed the specification.


Broken rules
============

Every rule that the models check was removed once to show that a property
fails. The runs used before the last edits of each model give the following.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - First failure
     - States
   * - message
     - QM does not accept a copy while presenting a dequeue of its cell
     - return copy of a destination already sent
     - 3,424
   * - message
     - enqueue port held low during the route phase (route_hold)
     - return copy of a destination queued on a live link
     - 554
   * - message
     - a plan with no alternates completes without plan_load
     - liveness: the route phase waits for a last beat that never comes
     - 89,164
   * - message
     - next plan waits for drained
     - plan_load while a plan is open
     - 15,211
   * - message
     - QM removes a failed link from its routes (MC1)
     - return copy of a destination queued on a live link
     - 27,873
   * - message
     - beat for a down link sets no route (MC3)
     - return copy of a destination queued on a live link
     - 14,681
   * - message
     - failed link stays down until its plan completes (MC2)
     - return copy of a destination queued on a live link
     - 95,351
   * - pipeline
     - ``ret_valid`` low in the list-update cycle of a dequeue of its cell
     - returned destination already dequeued
     - 1,454
   * - pipeline
     - dequeue behind an accepted enqueue of its cell waits for it or is
       merged into it
     - residue differs from the reference
     - 4,268
   * - pipeline, list of one entry
     - dequeue is merged into a waiting enqueue of its cell instead of
       waiting behind it (MC10)
     - liveness: no plan completes
     - 247,028
   * - pipeline, slice as built, list of one entry
     - as above (MC10)
     - liveness: no plan completes
     - 310,598
   * - pipeline
     - top waits for enq_quiet before the route beats
     - moved destination never returned
     - 51,709
   * - pipeline
     - enqueue moved on arrival supersedes older reads (MC4)
     - destination returned twice
     - 64,452
   * - pipeline, ECO
     - ECO clears both open dequeue masks (MC5)
     - returned destination already dequeued
     - 2,465
   * - pipeline, slice as built, one bank of two cells, three enqueues
     - no move while a re-read of the cell is pending
     - destination returned twice
     - 598,060
   * - pipeline, slice as built
     - no read of a cell whose dequeue is in P or hold
     - returned destination already dequeued
     - 469
   * - pipeline, slice as built
     - enqueue after plan_close waits for the reads of its cell at the bank
       and a stale one in R (MC9)
     - returned destination not moved by this plan
     - 451,526
   * - pipeline, slice as built
     - enqueue write after plan_close clears the re-read slot of its cell
       (MC9)
     - returned destination not moved by this plan
     - 1,057,251
   * - pipeline, slice as built, ECO
     - the kept read loses the mask of the dequeue that hit it (MC5)
     - returned destination already dequeued
     - 7,984
   * - pipeline, slice as built, ECO
     - a kept read does not hold off the move of an enqueue of its cell
     - moved destination never returned
     - 180,279


Bench cases
===========

Each counterexample above is specified as a directed case of the top-level
testbench. The slice cases are run on slice 0 with the plan of the model (two
alternates, one destination each) unless stated otherwise. The testbench does
not run them as written. The nearest runs are ``enq_window`` (MC1, MC4, MC9),
``deq_collide`` (MC7), ``fabric_reset`` (MC6), ``stranded`` and
``multi_plan`` (MC8), and the held dequeue case at the end of ``list_full``
and the strict queue manager at the end of ``random`` (MC10).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Set-up and stimulus
     - Expected outcome
   * - MC1
     - Map link 0 to destinations 0 and 1, reachable by links 1 and 2. Drop
       link 0, and raise it again after the plan is built and before the QM
       model accepts the first route beat. Present an enqueue of a new cell
       for both destinations in that window.
     - The QM model queues no copy of either destination on link 0. The cell
       is moved on arrival, each destination is returned exactly once, on
       links 1 and 2.
   * - MC2
     - As MC1, then drop link 1 during the sweep and raise it before the QM
       model accepts a copy on link 1, holding ``ret_ready`` low meanwhile.
     - The testbench's link-layer model keeps link 1 down until the second
       plan completes. Every destination is delivered once, the stranded
       destination is reported in STRANDED.
   * - MC3
     - Drop link 0, then drop link 2 after sweep_done and before the QM model
       accepts the beat for link 2. Raise link 2 after the second plan.
     - The beat for link 2 gives no route. After link 2 comes up, the replan
       returns destination 1 of every queued cell once and the QM model sends
       it once.
   * - MC4
     - Cell c free. Cycle n: the sweep read of c is granted while the
       enqueue (c, both destinations) waits in its port register. Cycle n+1:
       the enqueue is granted and moved on arrival. Dequeue (c, destination
       0) loads its port register at edge n+2.
     - One copy (c, link of group 1, destination 1). No copy of c after the
       write-back lands. The residue of c is destination 1.
   * - MC5
     - ECO revision. Cell c owes both destinations. Dequeue (c, destination
       0) loads its port register at edge n, the sweep read of c is granted
       in cycle n+2, and dequeue (c, destination 1) loads its port register
       at edge n+4.
     - No copy of c is returned. The residue of c ends at zero.
   * - MC6
     - Release ``rst_n`` and present an enqueue and a dequeue from the first
       cycle on, holding them until accepted.
     - ``enq_ready`` and ``deq_ready`` stay low for 256 cycles after the
       release. The first enqueue reads back exactly as written.
   * - MC7
     - Dequeue the last destination of cell c, present the enqueue of c in
       the next cycle, and the dequeue (c, destination 0) in the cycle after
       the enqueue is accepted.
     - The enqueue is written after the old write-back, without the new
       dequeue's destination. The residue of c ends with destination 1 only.
   * - MC9
     - Both destinations in group 0. Cycle n: the enqueue (c, both
       destinations) is granted behind the pointer and moved on arrival.
       Cycles n and n+5: dequeues (c, destination 0) and (c, destination
       1) are accepted, the second write-back landing at edge n+11.
       plan_close takes effect at edge n+10. Cycle n+10: the enqueue (c,
       both destinations) is presented and the re-read of c is issued.
       Cycle n+11: dequeue (c, destination 0) is accepted.
     - No copy of c after plan_close. The residue of c ends with destination
       1 only. Without the MC9 rule the slice returned (c, group 0,
       destination 1) at edge n+21.
   * - MC10
     - One alternate, ``ret_ready`` low, the list filled by the sweep with
       the copy of a cell c on the return port. An enqueue of a cell that
       the pointer has passed, moved on arrival, waits for a credit, and a
       dequeue of that cell is accepted behind it. The QM then presents a
       dequeue of c and takes no copy of c while it owes that dequeue.
     - The dequeue of c is accepted, the QM takes the copy and the plan
       completes, with every owed destination returned once.
   * - MC8
     - A plan whose failed link leaves every destination stranded, then a
       second fault while ``ret_ready`` is held low during the first plan's
       returns.
     - No plan_load for the empty plan, PLAN_COUNT advances. The second plan
       starts only after the first has drained.
