Model checking of the table update pipeline
===========================================

The rules of the decision stage (Table update pipeline) are checked by two Murphi models in ``model/murphi``. Both hold the two bucket banks, the key store, the free pointers and the update list with its sequence numbers and views, and both compare every decision with a sequential reference table that applies lookups, reclaims and relocations in decision order.

``update_messages.m`` treats each unit as a process that exchanges messages with the others: the decision stage, the key-store port, the bucket writer, the free list, the scrubber and the relocation engine. Messages wait in channels for any length of time, so the model covers every order in which key-store writes, bucket writes, pointer returns, scrubber reads and relocation reads can land between decisions. A unit that receives a message its state does not expect stops the run with an error. A lookup is decided in one step, on a fresh read.

``update_pipeline.m`` is cycle-exact. Lookups read both banks in even cycles, compare keys three cycles later in an odd cycle, and decide six cycles after the read. In odd cycles each bank makes one table update (writes first, the oldest entry of the bank first), and the decision stage takes relocation moves and reclaims. The key-store port serves lookup reads, then writes in decision order, then scrubber time reads. Each cycle is one rule, and its inputs are chosen freely: a lookup (flow and class) in an even cycle, a scrubber read of any bucket in an odd cycle, and the aging of one entry.

In both models the scrubber can read one more bucket while it still offers from the last (``READ_AHEAD``), as the block's walk does beside its offer stage. That bucket keeps the number of its own read and is taken up, time reads and offers, when the last slot of the bucket before is done.

In both models a reclaim or a delete hands its pointer to the free list when it is decided (``RECLAIM_HANDOVER``, ``DELETE_HANDOVER``), as the block's free list takes it into its queue. The pipeline model frees the pointer at the decision, and the message model sends it to the free list then. An insert that takes the pointer makes its key-store write only after the freeing clear is written (``WRITE_AFTER_CLEAR``).

In the pipeline model a delete's clear that is the oldest unwritten entry of its bank gives that bank's update slot to a scrubber read of the bank, once (``LEND_SLOT``). When it is written later, the next unwritten entry of its bank is written with it if that entry is an insert into the same bucket and slot whose key-store write is done, and the bank then takes the insert's word (``MERGE_WRITE``). Both entries get the write's sequence number, and the clear's pointer returns at that write. In the message model, where writes already wait any length of time, the bucket writer may make the same merged write of a delete's clear and the next entry of its bank (``MERGE_WRITE``).

Running the models
------------------

Run ``make model`` from the top of the checkout. It translates each model with ``rumur --threads 2``, compiles the result with ``cc -O2 -mcx16 -pthread`` under ``build/model``, runs the verifiers one after another with a limit of 300 s each, and fails when a verifier reports an error or runs out of time. Each run leaves its log in ``build/model/NAME.log``, where the error trace of a failing run can be read. The target is not part of CI.

Each model runs at two sizes. The second size is made from the same source by ``sed`` on its constants.

.. list-table::
   :header-rows: 1

   * - Run
     - Flows
     - Pointers
     - Buckets (bank 0, bank 1)
     - Slots per bucket
     - Scrubber
   * - ``update_messages``, ``update_pipeline``
     - 2
     - 2
     - 1, 1
     - 2
     - yes
   * - ``update_messages_move``, ``update_pipeline_move``
     - 3
     - 3
     - 1, 2
     - 1
     - no

At the first size both flows share one bucket pair and one fingerprint, so every valid slot is a candidate and only the key store tells the flows apart. With two pointers and two slots per bucket a bucket pair is never full, so a relocation cannot start at the plan's size. It needs a full pair, a free pointer and a lookup of a flow outside the pair, which at one slot per bucket takes three flows and three pointers. The second size gives the last flow another fingerprint and another bank 1 bucket, so that it can be the victim of a move. In both models the update list has three entries.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Every pointer is free, held by exactly one valid slot of the decided table (the banks with every unwritten entry applied), or held by an unwritten freeing clear that did not hand it over (in the message model also by a return message on its way to the free list). A clear that handed its pointer over holds none. No valid slot in a bank holds a free pointer, except a slot that an unwritten clear of that pointer names, its freeing clear or the clear of a move that came before a delete. An insert's key-store write finds no valid slot in a bank that holds its pointer.
   * - Data
     - In the pipeline model, a hit returns the backend written at the flow's insert. In both models the key store holds the flow and backend of every owned pointer whose key write is done.
   * - Order
     - The decided table equals the reference slot for slot, and the view that each reclaim and move decides on equals the decided table. In the pipeline model each lookup's outcome (present or absent) and view are checked the same way. A reclaim removes only an entry that aged and was not renewed since, where a dropped renewal leaves the entry as old as its stored time.
   * - No duplicates
     - No flow is present twice in the reference, and an insert goes only into a slot that the reference holds free.
   * - Deadlock
     - The liveness property that everything drains (no lookup in flight, empty list, empty queues, idle scrubber and relocation engine) is reachable from every state. Rumur's own deadlock check is left on.
   * - Bounded progress
     - In the pipeline model the decision stage never stalls a lookup for more than 16 cycles in a row.

Results
-------

These are the figures of the last ``make model`` run, at two threads, with the scrubber reading ahead, both hand-overs, renewals that can be dropped, and lent slots with merged writes. The whole target, with translation and compilation, took 6 minutes 31 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``update_messages``
     - 1,956,506
     - 9,686,141
     - 130 s
     - no error
   * - ``update_pipeline``
     - 585,103
     - 2,992,208
     - 97 s
     - no error
   * - ``update_messages_move``
     - 914,401
     - 5,636,597
     - 97 s
     - no error
   * - ``update_pipeline_move``
     - 64,804
     - 202,659
     - 11 s
     - no error

With ``LEND_SLOT`` and ``MERGE_WRITE`` set to ``false`` the pipeline model has 548,518 states, and with ``MERGE_WRITE`` set to ``false`` the message model has the same 1,956,506 states (section Lent slots and merged writes). The pipeline model at the second size has no scrubber to lend a slot to.

A dropped renewal adds no state to ``update_messages``, because a renewal that is written and followed at once by the entry's aging reaches the same states. In the pipeline model before lent slots it added 6,062 states, to 538,459. The runs at the second size have no scrubber, so nothing is dropped there.

The target was also seen to fail. With ``POOL_WAIT`` set to ``false`` in the message model it stops with the error trace of the first counterexample below, and with a limit of 3 s it reports a time-out. With the drop rule of the message model left without its reference update (the entry counted as renewed), it stops in 4 s on a reclaim of an entry that is not expired: the entry ages, an ACK renews it, the scrubber reads the bucket, the renewal gives its turn to the time read, and the old time leads to a reclaim.

What the models leave out
-------------------------

The pipeline model lets at most two lookups sit between bucket read and decision. At full rate the block has up to four there. With three or four the state space did not finish in five minutes at either size. Two lookups of one flow in the window, which is the collision that the rules are written for, is covered.

Only the last flow sends the class that renews on a hit (ACK). The other flows send SYN and RST. Aging is chosen only while the scrubber walks a bucket, because it has no effect on a decision otherwise.

The runs at the second size leave out the scrubber, and there only the last flow (the one that can be moved) sends RST. A reclaim against a relocation is therefore not checked, and neither is a move into a bucket that a delete has just emptied. A delete of the moved entry against its move is checked.

A lookup compares all of its candidates in its one key-store cycle. The extra key-store cycle that each further candidate costs in the block is not modeled, nor the pair of cycles that the block holds the pipeline for when a scrubber time read has waited ten cycles, and neither are cookies, the threshold (set to the table size), the result queue, the table clear and BIST. The models hold a lookup for a free pointer exactly when it inserts. The block forms its hold a cycle ahead from the lookup's buckets, its cookie and a threshold test with a margin of two entries, and only the bucket part of that is checked here. The message model decides a lookup in one step, so the window between read and decision is checked only by the pipeline model.

The models hand every deleted and reclaimed pointer over. The block's free list refuses one when its queue has no place, and that pointer then returns after the clear's bucket write. A refused hand-over is not modeled. The pipeline model therefore never waits for a free pointer, and the message model waits only while a handed-over pointer is on its way to the free list.

The pipeline model lends a clear's slot whenever the scrubber reads its bank, whatever the next decision can write. The block lends only when the next decision can write that bank at the clear's slot alone, and it also lends to a reclaim of another bucket, which the models do not do: with one bank 0 bucket, and no scrubber at the second size, no reclaim of another bucket in the same bank can arise. The free-pointer condition on a lend, the register that holds a reclaim's word while the clear keeps the queue, and the merged entry's fields in the block's one-place queue are checked only by the bench (the ``aging`` run, which includes ``walk_under_writes`` and ``writes_racing_walk``).

Counterexamples
---------------

The rules of Table update pipeline failed in four ways. Each corrected rule below is modeled and switched by a constant of the same name in the model source, so that you can set it to ``false`` and see the trace again.

**Insert with no free pointer** (``POOL_WAIT``). In the message model, SYNs insert B and A, and an RST of A is decided, which sends A's pointer to the free list. The key store writes B's key, and B's bucket write is made. A SYN of A then finds A absent and room, because the occupancy dropped at the delete's decision, but the free list has not yet taken the pointer. With ``DELETE_HANDOVER`` also set to ``false``, the trace is the one that first led to the rule: the delete's clear waits in bank 0 behind A's insert, which waits for its key-store write, and the pointer returns only after the clear's bucket write. The pipeline model with ``POOL_WAIT`` set to ``false`` finds no error at the first size, because a deleted or reclaimed pointer is free at its decision.

Corrected rule: an insert that finds no free pointer holds the decision stage until a pointer returns. The wait ends because a handed-over pointer reaches the free list whatever the decision stage does, and a pointer that was not handed over returns with its clear, which is written in a later odd cycle. The occupancy, and so the outcome, are unchanged.

Bench test: fill the table with ``THRESHOLD`` at 2048 and a short ``AGE_LIMIT``, then send SYNs of new flows every two cycles while the scrubber reclaims, and check that every SYN that finds room reports insert and that ``OCCUPANCY`` and ``INSERTS`` agree with the reference model. The ``full_buckets`` run of the bench sends an ACK with a valid cookie right after an RST with the table at 2048, and its delete churn sends, at full rate, 800 SYNs that each take the slot and the pointer of the RST decided two cycles before.

**Full list held by the waiting lookup** (``LIST_CREDITS``). With a list of three entries, a SYN, an RST, a SYN and a SYN of one flow are taken in cycles 0, 2, 6 and 8. The first three decide an insert, a delete and an insert, and their writes come after the fourth lookup's read. When the fourth lookup reaches the decision stage in cycle 14 the list is full, so the stage stalls, and no entry can leave because each one is newer than the fourth lookup's read. The pipeline stops for good. A longer list needs more traffic in the window to reach this, but the rules give no size that rules it out, because reclaims and moves add entries in odd cycles besides the lookups ahead.

Corrected rule: each lookup takes a credit for one list entry, and gives it back when it decides. A lookup is not taken while the entries on the list and the credits out fill the list, so the decision stage never stalls a lookup for room. A reclaim or a move is decided only with room beyond the credits out, and when that room is missing it is dropped, not held (see the next counterexample). The model takes the credit at the bucket read. The block can take it when ``lookup_ingress`` accepts the lookup, which is earlier and so also safe. Note that at full rate the list must then hold the lookups between acceptance and decision (five) plus the entries that wait for older reads (about four by the cycle counts above, not checked by the models), or lookups will be held back. Because ``lookup_ready`` then also falls while the credits are out, the list of reasons for a low ``lookup_ready`` in the interface's lookup rate section gains one.

Bench test: send SYN, RST, SYN, SYN of one new flow every two cycles, repeated for at least twice the list size, with ``result_ready`` high, and check insert, delete, insert, hit results within 22 cycles of each request.

**Reclaim waiting for room** (``DROP_WITHOUT_ROOM`` in the message model, the drop in ``LIST_CREDITS`` in the pipeline model). Flow B is inserted by an ACK, and flow A is inserted and deleted. The scrubber reads the bucket, an ACK of B then renews B, and B ages. Every entry on the full list is newer than the scrubber's read. The scrubber offers a reclaim of B, which waits for room, while lookups also wait for room. No entry can leave while the reclaim's read is waiting, so nothing moves again.

Corrected rule: a reclaim or a move that finds no room on the list is dropped. The scrubber comes back to the bucket on its next walk, and a dropped move leaves the victim where it was.

Bench test: with ``AGE_LIMIT`` and ``AGE_TICK`` small so that the scrubber reclaims often, send back-to-back SYN and RST of flows in the bucket pair being scrubbed, and check that results keep arriving and that ``RECLAIMS`` increases.

**Pointer freed while a move still holds it** (``FREE_AFTER_OLDER``). Flows V and W are inserted in bank 0 and bank 1, and a SYN of X, whose buckets are both full, starts a move of V to its other bank 1 bucket. An RST of V is decided right after the move. Bank 1 writes the move's new slot and then the delete's clear, and the pointer returns to the free list, while the move's clear of the old slot has not yet been written in bank 0. Bank 0 then holds a free pointer, which the next insert can take, so one pointer sits in two valid slots. With the rule switched off, the pipeline model at the second size found no wrong lookup outcome, because rule 1 of the decisions ignores a slot that a newer entry names, but the ownership property fails.

Corrected rule: the bucket write of a clear that frees a pointer waits until every older list entry that names the pointer has been written. In the block this affects only a delete or reclaim that follows a move of the same entry.

Bench test: fill both buckets of flow X's pair so that a SYN of X starts a move of victim V, then send an RST of V two cycles later and a SYN of a new flow in V's old bucket two cycles after that, and check delete, insert and later hits of the new flow and a miss for V.

Hand-over of a freed pointer
----------------------------

A reclaim or a delete hands its pointer to the free list at its decision (``RECLAIM_HANDOVER``, ``DELETE_HANDOVER``), so the insert decided next can take it while the freeing clear is still unwritten. Without this, every reclaim or delete at a full table holds the next insert until the clear is written. The insert's key-store write then waits until the freeing clear is written (``WRITE_AFTER_CLEAR``), so no bank slot holds the pointer when its key changes. Both models check that at every insert's key-store write.

A delete can free the pointer of an insert whose bucket write is not yet made, so the list can hold two inserts of one pointer with the delete's clear between them. A key-store write is then marked on the older insert that still waits for it, and ``WRITE_AFTER_CLEAR`` holds back only an insert that has an unwritten freeing clear of its pointer ahead of it on the list. When the wait held back every insert of the pointer, the message model deadlocked after 242 states: the first insert's key write waited for the clear, and the clear waited for the first insert (``FREE_AFTER_OLDER``). A delete right after a move of its entry frees the pointer while the move's clear of the old slot may still be unwritten, so the property that no bank slot holds a free pointer also allows a slot that an unwritten move clear names. Without that, ``update_messages_move`` failed the property after 37,473 states.

With ``WRITE_AFTER_CLEAR`` set to ``false``, the message model stops with "key written for a pointer that a bank slot still holds" at both sizes, and the pipeline model stops with it at the first size, where reclaims reach it. The pipeline model at the second size, and at the first size with only the delete's hand-over, finds no error, because in its cycle timing a delete's clear is written before the key-store write of an insert that takes the pointer. With that check also removed, no model finds an error (``update_messages`` 1,778,883 states, ``update_pipeline`` 532,441 states, ``update_messages_move`` 1,022,765 states), because the list keeps the clear newer than every read that still sees the old slot. The wait therefore decides no outcome in the list form. It is kept for the block, which keeps no list and meets it by its own timing (update-pipeline page, How the RTL implements the rules).

The pipeline model at the second size reaches the same 64,804 states with ``DELETE_HANDOVER`` on or off, so it does not check the delete's hand-over. The message model at that size does.

Lent slots and merged writes
----------------------------

A delete's clear can give its bank slot to the scrubber and be written later, together with an insert into the same slot (``LEND_SLOT``, ``MERGE_WRITE``). The clear stays on the list until that write, so every view still applies it, and the merged write stores the insert's word, which was decided on a view that held the clear. Because both entries name the same slot, a read that missed the write is patched right by the insert's entry alone.

Four broken copies were run at the first size. Each one fails.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - The merged write stores the clear's word instead of the insert's (pipeline model)
     - "ownership" after 433,934 states
   * - The merged write drops the clear's pointer release (pipeline model)
     - "ownership" after 311,070 states
   * - A lent clear merges with the next entry of its bucket in any slot, and its own slot's patch is replaced by that entry's (pipeline model)
     - "reclaim view differs from the decided table" after 591,589 states
   * - The merged write stores the clear's word (message model)
     - "ownership" after 87 states
   * - The merged write drops the clear's pointer release (message model)
     - "ownership" after 2,291 states

In the message model the merged write adds no state, because two writes with no read between them already give the same state. Its state count is the same as without ``MERGE_WRITE``.

Checks seen to fail
-------------------

Each check was made to fail once. Setting ``POOL_WAIT``, ``LIST_CREDITS``, ``DROP_WITHOUT_ROOM`` or ``FREE_AFTER_OLDER`` back to ``false`` gives the four traces above. Eleven other changes were tried, the first three on the pipeline model, the sixth to eighth and the last on copies of both models at the first size, the ninth on the pipeline model at the second size and the tenth on all four runs. The first nine rows, except the figures of the sixth, come from the models before a delete handed its pointer over.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``newer`` ignores ``write_seq``, so entries written after a read are left out of its view
     - "view differs from the decided table" after 1,874 states
   * - Rule 1 without the test that no newer entry frees the pointer
     - no error at either size
   * - A decided move is made an error (on ``update_pipeline_move``)
     - "move decided" after 30,791 states, so moves are reached at the second size
   * - A bucket read ahead takes the current ``read_seq`` when it is taken up, instead of its own read's number
     - "reclaim view differs from the decided table" after 48,816 states (``update_pipeline``), "reclaim of an entry that is not expired" after 122,133 states (``update_messages``)
   * - A bucket read ahead does not keep list entries newer than its read
     - no error in either model, because the bucket before it was read earlier and keeps the same entries
   * - ``WRITE_AFTER_CLEAR`` set to ``false``
     - "key written for a pointer that a bank slot still holds" after 1,062 states (``update_messages``) and 142,156 states (``update_pipeline``)
   * - The clear of a reclaim returns its pointer again at its bucket write
     - "ownership" after 9,758 states (``update_messages``) and 94,974 states (``update_pipeline``)
   * - A dropped reclaim hands its pointer over too
     - "ownership" after 13,401 states (``update_messages``) and 29,248 states (``update_pipeline``)
   * - Rule 2 without the test that no newer entry freed the pointer of a moved slot (on ``update_pipeline_move``)
     - no error after 64,804 states
   * - ``WRITE_AFTER_CLEAR`` set to ``false`` with only the delete's hand-over (``RECLAIM_HANDOVER`` set to ``false``)
     - "key written for a pointer that a bank slot still holds" after 1,062 states (``update_messages``) and 840 states (``update_messages_move``), no error in ``update_pipeline`` (1,035,116 states) and ``update_pipeline_move`` (64,804 states)
   * - The clear of a delete returns its pointer again at its bucket write (``RECLAIM_HANDOVER`` set to ``false``)
     - "ownership" after 168 states (``update_messages``) and 85,455 states (``update_pipeline``)

The second result means that the pointer test of rule 1 never decided an outcome in the models. Whenever a newer entry freed a candidate's pointer, a newer entry also named the candidate's slot. The models keep it as written. The pointer test of rule 2 likewise decided no outcome at the second size, where moves happen but no reclaim and only one flow deletes.

Decisions
---------

Table update pipeline leaves the following open. The models follow the choices below. Where the RTL chooses otherwise, the models must be changed to match before their results can be relied on.

.. list-table::
   :header-rows: 1

   * - Question
     - Choice in the models
   * - Sequence number of reads and writes in one cycle
     - Every read of a cycle gets the ``read_seq`` of that cycle, and ``read_seq`` then counts up once. A write records the ``read_seq`` of its cycle. A read and a write in one cycle are always in different banks.
   * - ``write_seq`` of a renew entry
     - The ``read_seq`` at its decision. A scrubber read with a lower number did not see the renewal.
   * - Word written by an entry
     - Each entry carries the whole bucket word, which is the view it was decided on with its own slot applied. Because of this, the oldest unwritten entry of a bank is always written first, and an insert that waits for its key-store write holds back the younger writes of its bank (the bank may serve a read meanwhile). A delete's clear that lent its slot is the exception: it may be written together with the next entry of its bank, with that entry's word.
   * - Order of key-store writes
     - Insert and renew writes are made in decision order, and a scrubber time read waits for every write requested before it. A renew write at the head can instead give its turn to a waiting time read and is then not written (``DROP_RENEWAL``). The block drops only a renewal that follows four writing decisions two cycles apart and a time read that has waited eight cycles, so the models allow more drops than the block makes.
   * - A relocation on the list
     - A relocation counts as a waiting update from its start until its decision, with the read number of its starting lookup and, once made, its own read number. Entries newer than either stay on the list.
   * - New slot of a move
     - The lowest free slot of the victim's other bucket as read. The move is dropped when that bucket has no free slot or a newer entry names the chosen slot.
   * - Move and reclaim in one odd cycle
     - The move is decided first, and the reclaim waits for the next odd cycle.
   * - End of a pending relocation
     - A relocation stays pending until the relocation engine has taken the decision stage's answer. The message model found that a flag cleared at the decision lets a second start reach an engine that is still busy with the first.
   * - Free pointer taken by an insert
     - The lowest free pointer.
   * - When a freed pointer can be taken again
     - From the decision of its delete or reclaim in the pipeline model, and from any step after that decision in the message model. With ``DELETE_HANDOVER`` set to ``false``, a delete's pointer from the cycle after the bucket write of its clear.
   * - Key-store write of a pointer with two unwritten inserts
     - It belongs to the oldest insert of the pointer whose key write is not yet done, since key-store writes are made in decision order.

What the models do not cover in the RTL
---------------------------------------

The RTL implements the rules with broadcast patches of in-flight bucket words and a history of recent inserts, not with the list of the update-pipeline page (section How the RTL implements the rules). The models check the list form. That the RTL's form gives the same outcomes rests on the argument in that section and on the bench's directed and random runs, not on a model of the RTL's own structure.
