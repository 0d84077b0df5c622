Table update pipeline
=====================

Every change to the table is decided at one point, the decision stage, in one order. Lookups, scrubber reclaims and relocation moves all pass through it. Reads of the bucket banks and the key store happen earlier and in any order, so each decision corrects what its reads saw with the changes that were decided after them. This page gives the rules that the decision stage and ``table_update`` follow. The Murphi models in ``model/murphi`` check them, and the model-check page (Model checking of the table update pipeline) gives the counterexamples that led to the rules on list credits, dropped reclaims and moves, the wait for a free pointer and the order of freeing clears, and the checks of the hand-over of a deleted or reclaimed pointer and of lent slots with merged writes.

Sequence numbers
----------------

The bucket banks are read by lookups in even cycles and by table updates in odd cycles. A read counter ``read_seq`` counts bucket reads of both kinds, and every read records its value. Every bucket write records the value of ``read_seq`` at the cycle it is made as its ``write_seq``. A read with ``seq < write_seq`` did not see that write, and a read with ``seq >= write_seq`` did.

The update list
---------------

The decision stage keeps a short list of the changes that it decided. Each entry is one slot assignment.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``bank``, ``bucket``, ``slot``
     - The slot that changes
   * - ``value``
     - New slot content: valid, fingerprint, key pointer
   * - ``kind``
     - set by insert, set by relocation, clear by relocation, clear that frees the pointer (delete, reclaim), renew
   * - ``tuple``, ``backend``
     - For an insert, the flow's key and backend
   * - ``write_seq``
     - Unset until the bucket write is made

An entry leaves the list once its write is made and no lookup or update whose bucket read has ``seq < write_seq`` is still waiting for its decision. A renew entry names only a pointer and leaves the list when no reclaim read before it is still waiting.

The list must never fill while a lookup waits for its decision, because the entries newer than that lookup's read cannot leave before it decides, and a stall there never ends. Each lookup therefore takes a credit for one list entry when it is taken and gives it back when it decides, and a lookup is not taken while the entries on the list and the credits out fill the list. A reclaim or a relocation move is decided only when the list has room beyond the credits out. Without that room it is dropped, not held: the scrubber comes back to the bucket on its next walk, and a dropped move leaves the victim where it was.

The view of a bucket
--------------------

A decision never uses a bucket word as read. It uses the view: the word as read, patched with every entry on the list for that bank and bucket whose ``write_seq`` is unset or greater than the read's ``seq``, applied in list order. Because each entry assigns a whole slot, a patch applied to a word that already holds it changes nothing.

Decisions
---------

A lookup's hit is found from its key-store compares and from the list.

1. A candidate from the word as read whose key matched in the key store is a hit only if no list entry newer than the read names its slot, and no entry newer than the read frees its pointer. Such an entry means the slot or the key may have changed after the read.
2. Otherwise, a slot of the view that a list entry set by insert, and whose fingerprint matches, is a hit when the entry's tuple equals the lookup's tuple. A slot set by relocation is a hit when it holds a pointer that the lookup's own key-store compare matched and that no newer entry freed.
3. Otherwise the flow is absent, and the free slots and the full-bucket test come from the view.

The decision then applies `Decision rules` of the interface, updates the occupancy at once, pops a free pointer for an insert, and appends the entries. The occupancy drops at the decision of a delete or reclaim, and the freed pointer is handed to the free list at once. A pointer that the free list has no place for returns only after the clear's bucket write, so an insert can find room and no free pointer. It then holds the decision stage until a pointer returns, which always happens because the clear is written in a later odd cycle whatever the decision stage does. An insert's key-store write (tuple, backend, insert time) is made before its bucket write, so a lookup that sees the slot in a bank always reads the new key.

An insert that takes a handed-over pointer makes its key-store write only after the freeing clear has been written, and so its bucket write comes after the clear too. No bank slot then holds the pointer when its key changes. Until the clear is written, the clear is on the list and newer than every read that still sees the old slot, so rule 1 ignores a key match there and rule 2 ignores a moved slot with that pointer. A delete can free the pointer of an insert that is not yet written, so one pointer can have two inserts on the list, and each key-store write belongs to the older of them that still waits for it.

A renewal appends a renew entry and makes one key-store write, unless a waiting scrubber read takes that write's cycle (see `Bank and key-store slots`_). A delete appends a clear that frees the pointer and hands the pointer over. The clear's bucket write waits until every older list entry that names the same pointer has been written. Otherwise an RST right after a relocation could clear the new slot while the move's clear of the old slot is still unwritten, and an insert that took the pointer could write its key while the old slot still holds it.

Reclaims and relocations
------------------------

The scrubber reads a bucket in a spare bank slot, reads the insert time of each valid slot in a spare key-store cycle, and offers each expired entry to the decision stage as a reclaim with the sequence number of its bucket read. The decision stage takes it in an odd cycle and drops it when a newer entry names the slot or renews the pointer. Otherwise it appends a clear that frees the pointer and hands the pointer to the free list. A bucket with expired entries is kept for its offers while the scrubber reads the next buckets and their insert times, so the walk's reads overlap the reclaims.

A relocation is started by a lookup that found its flow absent and both buckets full. ``table_update`` takes the victim from that lookup's view (the highest slot of bank 0), reads the victim's other bucket in bank 1, and offers the move to the decision stage with the sequence numbers of both reads. The decision stage drops it when a newer entry names either slot, and otherwise appends a set of the new slot and then a clear of the old one. The two bucket writes are made in that order.

Bank and key-store slots
------------------------

Each bank makes one table update, a read or a write, in every odd cycle. Writes go before reads, and within writes the oldest list entry goes first. A delete's clear is the exception. It can give its bank's slot once to a scrubber read or to a reclaim of another bucket, and it is then written in a later slot, together with the next entry of its bank when that entry sets the same slot. The merged write stores the later entry's word, which already holds the clear, and a clear whose pointer the free list had no place for returns it at that write. The clear stays on the list until it is written, so every view still applies it. The key-store port serves, in this order, lookup reads, insert and renew writes, and scrubber reads. Hits that renew their entries at full rate fill every cycle of the port. A scrubber read that has waited eight cycles then takes the cycle of the next renewal that follows four writing decisions two cycles apart, and that renewal's key-store write is dropped. Its renew entry and the renewal notice to the scrubber stay, so a reclaim from a bucket read before the renewal is still dropped, but the entry keeps its stored time for later walks. An insert's write never gives way. If no such renewal comes, a read that has waited ten cycles holds the lookups for a pair of cycles, and both cycles of the pair go to the scrubber.

How the RTL implements the rules
--------------------------------

``table_update`` gives the same order with a different structure from the list above. It keeps no list with sequence numbers. Each decided slot change is broadcast for one cycle to every bucket word still in flight (the words of the lookups between their bucket read and their decision, the scrubber's bucket and the relocation's two buckets), and each of those words applies it at once. A word read while a change still waits for its bank write is patched from that waiting write when it is captured. Each bank has at most one waiting write, and it is made in the next odd cycle unless it lends its slot (below). The tuples of recent inserts stay in five history slots for the full-key check of the lookups behind them.

A lookup decision writes one bank in the odd cycle after the next, so a lookup that deletes or inserts in every pair of cycles takes every update slot of that bank. A delete's clear therefore lends its slot to the scrubber when the lookup decided next can write that bank only at the clear's slot, which is known at the delete's decision from that lookup's class and view. An RST can clear only a valid slot whose fingerprint matches or that was moved, and any other class inserts only into the lowest empty slot, bank 0 first. The lent slot goes to the walk's read or to a reclaim, which is written from a register of its own while the clear keeps the queue. The clear is written in the next pair's slot and cannot lend again. If the next decision inserts into the clear's slot, its entry takes the clear's place: the queue keeps the clear's word, bucket, slot and pointer release and takes the insert's value and history slot, and the bank write is the clear's word with the insert's value in that slot. That is the insert's own word, because the insert's view took the clear's broadcast, and no background decision changes the bucket of a lookup in stage E or F. One patch entry per bank is enough, because both entries name the same slot and the insert's value replaces the clear's. A clear that frees its pointer at its bucket write lends only while the free list holds at least three pointers, so the pointer that returns a pair later is missed by no insert. A lookup that deletes and inserts in one bucket and slot in turn, as an RST and a SYN of one flow do, leaves the walk every second pair of that bank. Traffic that writes one bank at other buckets or slots in every pair leaves it none.

The five rules that the models added are met as follows.

.. list-table::
   :header-rows: 1

   * - Rule
     - In the RTL
   * - An insert with room and no free pointer waits for the pointer
     - The decision holds, as a pair of cycles so that lookups keep their phase, until a pointer reaches the free list's queue. The hold is formed a cycle ahead and only for a lookup that can insert: a miss other than an RST with a free slot in its buckets, and either a valid cookie or an occupancy below the threshold. The threshold test of the hold allows for two entries fewer, because a delete and a reclaim can come before the decision. A delete or reclaim puts its pointer into the free list's queue on the edge of its decision, so the next lookup decision can take it. Only when the queue has no place for it (three or more pointers with the refills in flight, or a returned pointer waiting) does the pointer return after the clear's bucket write, and an insert that needs it then waits. Inserts faster than one every four cycles can also wait for the free list's refill from its bitmap.
   * - An insert that takes a handed-over pointer writes after the freeing clear
     - A delete's clear is written in the odd cycle two cycles after the delete, or two cycles later when it lends its slot, and a reclaim's in the odd cycle right after the reclaim, because a reclaim is decided only when its bank has no waiting write or the waiting write lends its slot. An insert decided after either makes its key-store and bucket writes two cycles after its own decision at the earliest, which is four cycles after a delete and three after a reclaim. A lent clear is therefore made at the latest on the edge of that key-store write, and until then it stays on the list and patches every bank read, so no lookup sees the old slot with the new key. When the insert takes the clear's own slot, both go into one bank write.
   * - Lookups hold credits for the list
     - There is no list to fill. A lookup decision needs the waiting write of one bank, which in an odd cycle is free or holds a clear that lent its slot, into which the decision can only merge, and one of five history slots, of which at most four belong to earlier lookups.
   * - A reclaim or move without room is dropped
     - A background decision waits while its bank holds a waiting write that does not lend its slot, its bucket belongs to the lookup being decided, or the scrubber's walk reads its bank in that cycle. It never holds a lookup, so the deadlock of the list form cannot arise. A reclaim of the lending clear's own bucket also waits, because that clear is broadcast in the cycle of the reclaim's decision. A move whose victim slot changed, or whose other bucket is full, is dropped.
   * - A freeing clear waits for older entries with the same pointer
     - A move writes its set and its clear on the same odd edge, so a later clear of the same pointer, and the key-store write of an insert that takes the pointer after a delete, always come after both.

A slot set by relocation counts as a hit in the RTL whenever it holds the pointer that the lookup's key compare matched. The RTL does not test, as rule 2 does, that no newer clear freed that pointer. It relies on the free, a new insert that takes the pointer and that insert's move not all falling between the lookup's key-store read and its stage E, which takes hold cycles with the lookup in stage D. That has not been shown.

The Murphi models check the list form of this page, not this broadcast form. The argument that the two give the same outcomes is written here and has not been model-checked.
