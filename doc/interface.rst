Eyre-BPU interface
==================

Eyre-BPU predicts one fetch block per cycle and queues it for instruction fetch on the west edge.
The backend on the east edge redirects it, commits blocks and configures it.
This note gives everything that can be seen at the ports, cycle by cycle, and the state behind it, so that a model can be written from it alone.

Notation
--------

* Addresses are 48-bit virtual addresses of 2-byte instructions. Every address field holds bits 47 to 1, written ``A[47:1]``. Arithmetic on such a field is modulo 2^47 and counts halfwords.
* A fetch block is named by its start address ``A``. It covers the 16 halfwords ``A`` to ``A + 15``. The 32-byte line that holds ``A`` is ``L0 = A[47:5]`` and the next one is ``L1 = L0 + 1``. The start slot is ``s = A[4:1]``.
* A position ``r`` (0 to 15) inside a block is a halfword offset from ``A``. A branch is placed at the position of its last halfword, so the address after a branch at ``r`` is ``A + r + 1``.
* FTQ indices are 7 bits: the slot (bits 5 to 0) and a wrap bit (bit 6). Index arithmetic is modulo 128. Entry ``x`` lies in the window ``[p, q)`` when ``(x - p) mod 128 < (q - p) mod 128``.
* Cycle ``k`` is the time between clock edges ``k`` and ``k + 1``. A register written "at the end of cycle ``k``" shows its new value in cycle ``k + 1``.
* Counters saturate. ``inc`` and ``dec`` stop at the largest and smallest value of the field.

Branch types
~~~~~~~~~~~~

==== ================= ==========================================
code type              taken
==== ================= ==========================================
0    conditional       by prediction
1    direct jump       always
2    direct call       always, pushes the return stack
3    return            always, pops the return stack
4    indirect jump     always, target from ITTAGE
5    indirect call     always, target from ITTAGE, pushes
6, 7 direct jump       always; acts as code 1, and is stored and shown as sent
==== ================= ==========================================

A call pushes the address after the branch (``A + r + 1``).

Ports
-----

============================ ===== ===== ==========================================================
port                         dir   width meaning
============================ ===== ===== ==========================================================
``clk``                      in    1     core clock
``rst_n``                    in    1     synchronous reset, active low
``scan_en``                  in    1     scan shift enable, low in functional operation
``scan_in``                  in    8     scan chain inputs
``scan_out``                 out   8     scan chain outputs
``ifu_valid``                out   1     a fetch target is offered
``ifu_ready``                in    1     instruction fetch takes it
``ifu_target``               out   128   fetch target, below
``ifu_squash_valid``         out   1     discard fetch targets from ``ifu_squash_idx`` on
``ifu_squash_idx``           out   7     oldest discarded FTQ index
``be_redirect_valid``        in    1     a redirect is sent
``be_redirect``              in    64    redirect, below
``be_resolve_valid``         in    1     a resolve packet is sent
``be_resolve``               in    96    commit or configuration packet, below
``be_credit``                out   1     one resolve-queue entry was freed
============================ ===== ===== ==========================================================

Every output is driven by a register.
``be_redirect`` and ``be_resolve`` are captured in the east input registers at every clock edge, so a packet sent in cycle ``k`` acts in cycle ``k + 1``.

Fetch target
~~~~~~~~~~~~

========= ======================================================================
bits      field
========= ======================================================================
46:0      start address ``A[47:1]``
93:47     next fetch address
100:94    FTQ index
104:101   end position ``r``: the taken branch, or the last halfword of the block
105       taken: the block ends with a predicted-taken branch
108:106   branch type of the branch at the end position (0 when none)
124:109   branch mask: bit ``r`` is set for each conditional branch known to the predicting stage at a position up to the end
126:125   source: 0 no hit in s1, 1 uBTB hit, 2 written by s3, 3 written by s4
127       protocol error seen since reset (sticky)
========= ======================================================================

Bits 126 to 0 come from the output register and change only when a target is loaded into it.
Bit 127 follows the error flag directly.
When ``ifu_valid`` is low the fields keep the last loaded values (all zero after reset).

Redirect
~~~~~~~~

========= ===================================================================
bits      field
========= ===================================================================
46:0      target: the address at which fetch resumes
53:47     FTQ index ``e``: the redirected block, or for a restart the first entry that no commit already sent covers
57:54     position ``o`` of the redirecting instruction in block ``e``
58        taken: the block's corrected history bit
61:59     branch type of that instruction
63:62     kind: 0 misprediction, 1 replay, 2 restart, 3 restart with uBTB flush
========= ===================================================================

Resolve packets
~~~~~~~~~~~~~~~

Bits 95:94 hold the packet tag: 0 commit, 1 configuration.
A packet with tag 2 or 3 is dropped when it arrives, as is a packet that arrives with the resolve queue full (8 packets in that cycle, whatever leaves at the same edge). Either sets the error flag and earns no credit.

Commit packet:

========= ====================================================================
bits      field
========= ====================================================================
6:0       FTQ index ``c``
10:7      end position ``o``: the taken branch, or the last executed halfword
11        taken ``t``
14:12     type ``y`` of the branch at ``o``
61:15     target ``T[47:1]`` of the taken branch
77:62     conditional mask ``M``: bit ``r`` set for each conditional branch executed
93:78     conditional taken mask ``K``: bit ``r`` set for each taken conditional branch
========= ====================================================================

The resolved next address of the block is ``N = T`` when ``t`` is 1 and ``A + o + 1`` otherwise.

Configuration packet:

========= ====================================================================
bits      field
========= ====================================================================
6:0       TAGE T1 history length
13:7      TAGE T2 history length
20:14     TAGE T3 history length
27:21     TAGE T4 history length
34:28     ITTAGE T1 history length
41:35     ITTAGE T2 history length
48:42     ITTAGE T3 history length
58:49     enables: uBTB, BTB, TAGE T1 to T4, ITTAGE T1 to T3, return stack (bit 49 first)
67:59     invalidate: uBTB, BTB, TAGE T1 to T4, ITTAGE T1 to T3 (bit 59 first)
93:68     not used by this packet
========= ====================================================================

A configuration packet replaces every length and enable.
A length above 64 acts as 64.
After reset the lengths are 8, 16, 32 and 64 for TAGE and 8, 16 and 32 for ITTAGE, and everything is enabled.

Protocol rules for the backend
------------------------------

* A resolve packet may be sent only while the backend holds a credit, and sending one uses it. The backend holds no credit after reset and gains one in every cycle from cycle 1 on (section Reset) in which ``be_credit`` is high.
* Redirects and commits name only entries that instruction fetch accepted two or more cycles before the cycle in which they are sent, that no squash has discarded and that no earlier redirect has flushed.
* Commits arrive in FTQ order. A commit of entry ``c`` frees every entry up to and including ``c``.
* After reset, fetch starts with a restart redirect. Nothing is fetched before it.
* A restart may be sent at any time. Its index is the entry after the last one that the backend has committed (0 after reset), so commits still queued in the block keep their entries and train them.

The block checks what it can.
A redirect (other than a restart) or a commit whose index lies outside the accepted window ``[commit, fetch)`` is ignored.
A restart whose index lies outside ``[c', fetch]``, where ``c'`` is the commit pointer after this cycle's commit, flushes from ``c'`` instead.
A packet that arrives with the resolve queue full is dropped.
Each of these sets the sticky error flag in ``ifu_target[127]`` at the end of the cycle in which it is found (the packet's cycle in the east register, the redirect's acting cycle, stage B's first cycle), so bit 127 shows it from the next cycle.

State
-----

============================= ===========================================================================
register                      contents
============================= ===========================================================================
fetch address                 start address of the block in s1, and a run flag (low until the first restart)
global history ``H``          128 bits, ``H[0]`` newest; one bit per block, its taken flag
stages s2, s3, s4             valid, FTQ index and the block's carried fields
uBTB                          ``UBTB_ENTRIES`` (24) entries: valid, tag ``A[16:1]``, end position, type, 2-bit counter, target; a replacement pointer
return stack                  16 entries of 47 bits, pointer ``sp`` (4 bits, wrapping modulo 16)
FTQ fields                    64 entries: start, next, end, taken, type, mask, source
FTQ meta                      64 entries of four 64-bit words, one per stage, with valid bits for s2, s3 and s4
FTQ pointers                  enqueue ``enq``, fetch ``fetch`` (oldest entry not yet accepted), commit ``commit``
output register               ``ifu_valid`` and bits 126:0 of ``ifu_target``
squash register               ``ifu_squash_valid``, ``ifu_squash_idx``
resolve queue                 8 packets
training                      decision stage, update state, BTB allocation pointer per bank
configuration                 lengths, enables, sweep counters
============================= ===========================================================================

Tables
------

Every table is a 256-row single-port SRAM with whole-word writes.

BTB
~~~

Two banks of 256 rows, four 32-bit ways per row.
A line ``L`` lives in bank ``L[0]`` (address bit 5), row ``L[8:1]`` (address bits 13:6), with tag ``L[15:9]`` (address bits 20:14).
A block reads line ``L0`` from bank ``L0[0]`` and ``L1`` from the other bank.

====== ================================
bits   way field
====== ================================
31     valid
30:24  tag
23:20  position ``p`` in the line
19:17  type
16:15  bias counter (TAGE base prediction)
14:0   target bits 15:1
====== ================================

Way ``w`` of a row occupies bits ``32w+31`` to ``32w``.
A valid way with a matching tag is a hit.
Its position in the block is ``r = p - s`` in line ``L0`` (only when ``p >= s``) and ``r = p + 16 - s`` in line ``L1`` (only when ``p < s``).
Its target is ``{branch[47:16], target[15:1]}``, where ``branch = {L, p}`` is the branch's own address.
A direct branch whose target lies outside its own 64 KB region is therefore mispredicted by s3 every time, and corrected by the backend.

TAGE
~~~~

Four tables T1 to T4, each two macros, half 0 and half 1.
Half ``h`` holds the entries of the branches in BTB bank ``h``.
Both halves of table ``t`` read row ``idx_t``.
A row holds four 16-bit entries, and a branch at line position ``p`` uses entry ``e = p[1:0]`` (bits ``16e+15`` to ``16e``).

====== =======================
bits   entry field
====== =======================
15     valid
14:7   tag
6:4    counter (taken when bit 6 is set)
3:2    useful
1:0    zero
====== =======================

ITTAGE
~~~~~~

Three tables T1 to T3 of one 64-bit entry per row.

====== =======================
bits   entry field
====== =======================
63     valid
62:53  tag
52:51  counter
50     useful
49:3   target ``[47:1]``
2:0    zero
====== =======================

Indices and tags
~~~~~~~~~~~~~~~~

The folded history of width ``W`` and length ``n`` is ``F(W, n) = XOR over i < n of (H[i] << (i mod W))``, a ``W``-bit value, with ``n`` capped at 64.

* TAGE table ``t`` with length ``n_t``: ``idx_t = A[8:1] ^ A[16:9] ^ F(8, n_t)`` and ``tag_t = A[24:17] ^ {0, F(7, n_t)}``.
* ITTAGE table ``t`` with length ``m_t``: ``idx_t = A[8:1] ^ A[16:9] ^ F(8, m_t)`` and ``tag_t = A[26:17] ^ {0, F(9, m_t)}``.

``H`` is the register as it stands while the block is in s1.

Participation
~~~~~~~~~~~~~

A table takes part for a block when it is enabled and not being swept in the block's s1 cycle.
The block carries that flag for each table through s2 to s4.
A table that does not take part gives no hit.

Sweeps
~~~~~~

A sweep writes zero to rows 0 to 255 of a table, one row per cycle, and the table takes part again from the cycle after the last row.
After reset every SRAM table is swept, rows 0 to 255 in cycles 1 to 256 (section Reset), so tables take part from cycle 257 on.
A configuration invalidation starts the sweep of each named table in the cycle after the packet executes, and restarts one already running.
Both banks or halves of a table sweep together.
A sweep leaves the allocation pointers.
The uBTB is cleared in one cycle at the end of the cycle in which its invalidation executes.

FTQ meta words
~~~~~~~~~~~~~~

==== ============================================================================
word layout
==== ============================================================================
s1   63:47 zero; 46:0 start ``A[47:1]``
s2   TAGE ``idx_t`` in bits ``16(t-1)+7`` to ``16(t-1)``, ``tag_t`` in the 8 bits above, for t = 1 to 4
s3   7 bits per TAGE slot ``j = 4h + e``, at ``8j+6`` to ``8j``: counter (6:4), provider 0 to 4 (3:1), used (0); bit ``8j+7`` holds bit ``j`` of the first-hit byte: position (3:0), type (6:4), valid (7)
s4   63:62 zero; 61:58 return-stack pointer before s4; 57:56 provider counter; 55:54 provider 0 to 3 of the ITTAGE lookup, recorded for every block; 53:24 ITTAGE tags T3, T2, T1 (10 bits each, T1 lowest); 23:0 ITTAGE indices T3, T2, T1 (8 bits each, T1 lowest)
==== ============================================================================

The s1 word is written at the end of s1 (enqueue), the s2 word at the end of s2, and so on.
An entry's s2, s3 and s4 valid bits are cleared when it is enqueued and set when the word is written.
A stage that is killed writes nothing.
In the s3 word a slot is used when a BTB hit of a conditional branch lies in the block, up to the s3 end position, in bank ``h`` with ``p[1:0] = e`` (the one with the smallest ``r`` if several).
Its counter field holds the provider's counter, or ``{0, bias}`` when the provider is 0 (the BTB base).
The slot's predicted direction is bit 2 of the counter field when the provider is not 0, and bit 1 otherwise.
A slot not used has bits 6 to 0 zero.
The first-hit byte gives the BTB hit in the block with the smallest ``r`` (at equal ``r``, the lower way), whether or not it is taken: its ``r``, its type and a valid bit. It is all zero when no BTB hit lies in the block.

Prediction pipeline
-------------------

s1
~~

While the run flag is set and s1 is neither held nor killed, the block at the fetch address ``A`` is predicted by the uBTB.
An entry hits when it is valid and its tag equals ``A[16:1]`` (at most one does).
A hit is taken when its type is not conditional or its counter is 2 or more.

============== ============================================ ==========================
outcome        end, taken, next                             type, mask, source
============== ============================================ ==========================
hit, taken     entry's end, 1, entry's target               entry's type, see below, 1
hit, not taken 15, 0, ``A + 16``                            0, see below, 1
no hit         15, 0, ``A + 16``                            0, 0, 0
============== ============================================ ==========================

On a hit of a conditional entry the mask has the bit of the entry's end position set.
When the uBTB is disabled nothing hits.

At the end of s1 the block is enqueued at ``enq`` (fields and s1 meta word), ``enq`` is incremented, ``H`` becomes ``{H[126:0], taken}`` and the block moves to s2.
The table indices of the block are computed in s1 from ``A`` and ``H``, and the tables are read at the end of s1.

Priority for the fetch address at the end of a cycle, highest first:

1. an accepted redirect in the east register,
2. an s4 override,
3. an s3 override,
4. hold (the address is kept),
5. the s1 prediction.

s1 is held when the FTQ holds 63 entries (``enq - commit = 63``), or 64, or when training uses the tables in this cycle.
In the cycle after an accepted redirect only 64 entries hold s1, so the first new block always has a slot, even after a redirect that names the youngest entry of a full queue.
A hold stops s1 only.

s2
~~

The tables' data are captured at the end of s2, and the s2 meta word is written.

s3
~~

s3 predicts from the BTB and TAGE data of the block.
Each BTB hit that lies in the block gives a candidate at position ``r``.
A conditional candidate is taken by its TAGE provider, the highest table ``t`` that takes part and whose entry (half ``h``, entry ``p[1:0]``) is valid with tag ``tag_t``; it is taken when the provider's counter bit 2 is set.
With no provider the BTB bias decides (taken when bit 1 is set).
Any other type is taken.

The s3 prediction ends at the candidate with the smallest ``r`` that is taken (at equal ``r``, the lower way), with its type and its BTB target as next address.
With no taken candidate it ends at 15, not taken, type 0, next ``A + 16``.
The mask has bit ``r`` set for every conditional candidate up to the end.

When the BTB did not take part, s3 decides nothing and writes no meta.
Otherwise, when end, taken or next differ from the entry's, s3 overrides.

s4
~~

s4 starts from the entry as s3 left it.
When it is taken:

* return, with the return stack enabled: next is ``stack[sp]``, and ``sp`` is decremented;
* call or indirect call, with the return stack enabled: ``sp`` is incremented and ``A + end + 1`` is written at the new ``sp``;
* indirect jump or indirect call: next is the target of the ITTAGE provider, the highest table that takes part with a valid entry whose tag equals ``tag_t``, when there is one.

s4 overrides when next differs from the entry's.
The push and pop happen at the end of s4 whether s4 overrides or not, unless s4 is killed.

Overrides
~~~~~~~~~

An override of entry ``X`` at the end of cycle ``k``:

* rewrites ``X`` (s3: end, taken, next, type, mask, source 2; s4: next, source 3),
* kills every younger stage and sets ``enq = X + 1``,
* loads the fetch address with the new next address,
* rolls back history: with ``n = (enq - X) mod 128`` taken before the override, ``H`` becomes ``{(H >> n)[126:0], taken of X}``.

An s4 override kills the block in s3, so an s3 override in the same cycle has no effect.

Output to instruction fetch
---------------------------

A target is accepted at the end of a cycle in which ``ifu_valid`` and ``ifu_ready`` are both high, and ``fetch`` then advances.
The output register loads entry ``f`` at the end of every cycle, where ``f`` is ``fetch`` after that cycle's acceptance, when ``f`` lies in ``[commit, enq)`` as they stand in that cycle.
A block enqueued at the end of cycle ``k`` can be offered from cycle ``k + 2``.

An override of entry ``X`` at the end of cycle ``k``:

* when ``X`` was accepted in or before cycle ``k``: ``ifu_squash_valid`` is high in cycle ``k + 1`` with index ``X``, ``fetch`` returns to ``X``, and ``ifu_valid`` is low in cycle ``k + 1``;
* when ``f = X``: ``ifu_valid`` is low in cycle ``k + 1`` and ``X`` is offered again from cycle ``k + 2``;
* otherwise the output register is loaded as usual.

``ifu_valid`` is low in every cycle in which ``ifu_squash_valid`` is high.
Instruction fetch discards every target it holds with an index at or after ``ifu_squash_idx``.
``ifu_squash_idx`` keeps its last value while ``ifu_squash_valid`` is low.

Redirects
---------

A redirect captured at the end of cycle ``k - 1`` acts in cycle ``k``.

Misprediction and replay (kinds 0 and 1), when ``e`` lies in ``[commit, fetch)``:

* every stage is killed, ``enq = fetch = e + 1``, and the output register is emptied;
* the fetch address is loaded with the target and the run flag is set;
* ``H`` becomes ``{(H >> n)[126:0], taken}`` with ``n = (enq - e) mod 128``;
* ``ifu_squash_valid`` is high in cycle ``k + 1`` with index ``e + 1``;
* the s1 and s4 meta words of ``e`` are read at the end of cycle ``k``, and at the end of cycle ``k + 1`` the return stack pointer becomes the s4 word's pointer when ``e`` has a valid s4 word, and otherwise keeps its value. For a misprediction that is taken with a call type (2 or 5) a push of ``A_e + o + 1`` follows, and with a return type a pop, where ``A_e`` is the start address from the s1 word. A replay only restores the pointer.

Restart (kinds 2 and 3), always accepted, with ``r = e`` when ``e`` lies in ``[c', fetch]`` and ``r = c'`` otherwise, where ``c'`` is the commit pointer after this cycle's commit:

* every stage is killed, ``enq = fetch = r``, and the output register is emptied; entries from the commit pointer up to ``r`` stay valid for the commits that name them;
* the fetch address is loaded with the target and the run flag is set;
* ``H`` and ``sp`` are cleared at the end of cycle ``k``; this takes precedence over a return-stack recovery due at the same edge;
* ``ifu_squash_valid`` is high in cycle ``k + 1`` with index ``r``;
* an index ``e`` outside ``[c', fetch]`` sets the error flag;
* kind 3 also clears every uBTB entry at the end of cycle ``k``, which takes precedence over a uBTB update at the same edge.

The first new block is in s1 in cycle ``k + 1``, enqueued at the end of it, and offered in cycle ``k + 3``.
Counted from the edge at which the backend launches the redirect to the edge at which instruction fetch captures the first new target, that is 5 cycles when ``ifu_ready`` is high and the queue keeps fewer than 64 entries.

The return stack's contents are never restored, only its pointer.
A wrong-path call that overwrote a live entry therefore changes a later return prediction.

Training
--------

Resolve queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet in the east register in cycle ``k`` is written into the resolve queue at the end of cycle ``k``.
Packets are handled in order by two stages, A and B.
A packet leaves the queue (it is popped) when B is done with it, and each pop earns one credit.
The block counts the credits it owes, and each pop adds one at the end of its cycle.
At the end of every cycle in which that count, with the cycle's pop, is not zero, one credit is paid: ``be_credit`` is high in the next cycle and the count falls by one.
Reset sets the count to eight, so ``be_credit`` is high in cycles 2 to 9 (section Reset).

Stage A holds the oldest packet not in B.
In each cycle in which the meta read port is free, A reads the four meta words of its packet's index (a configuration packet reads too).
The port is taken in every cycle in which a redirect of kind 0 or 1 is in the east register, whether or not it is accepted.
At the end of a cycle in which A read and B is free, or becomes free at that edge, the packet moves to B.

Stage B decides in its first cycle:

* configuration: the new lengths and enables apply from the next cycle, the named sweeps start in the next cycle, and the packet is popped.
* a commit outside ``[commit, fetch)``: the error flag is set and the packet is popped.
* a commit inside: ``commit`` becomes ``c + 1`` and the uBTB is updated, both at the end of this cycle. When an update is needed (below) B moves to the update, else the packet is popped.

Table update
~~~~~~~~~~~~

An update takes two cycles, R (read every row below) and W (write the merged rows), and s1 is held in both.
R may not fall in the cycle after a cycle in which a redirect (of any kind, accepted or not) was in the east register, because the first new block reads the tables then.
If a redirect is in the east register during R, W does not follow: the update returns to waiting and tries again.
R follows the decision as soon as allowed. The packet is popped at the end of W.

Rows read are the BTB rows of ``L0`` and ``L1``, TAGE row ``idx_t`` from the s2 word in both halves, and ITTAGE row ``idx_t`` from the s4 word.
A table is written only if it takes part in cycle R (enabled, not sweeping) and its meta is present: TAGE needs the s2 and s3 words, ITTAGE the s4 word and a taken indirect jump or call (``t`` and ``y`` of 4 or 5).

Whether an update is needed is decided in B's first cycle from the meta words, the FTQ fields and the tables that take part in that cycle.
An update is made when it is wanted and some table can change.
It is wanted when:

* the block was mispredicted: any of the entry's end, taken and next differs from ``o``, ``t`` and ``N``;
* or the s2 and s3 words are valid and a used s3 slot has a weak counter (provider counter not 0 or 7, or base bias not 0 or 3);
* or the s4 word is valid, ``t`` is set, ``y`` is 4 or 5, the s4 provider is not 0 and its counter is not 3.

A table can change when it takes part in that cycle and the outcome gives it something to write.
With ``q`` the position in the valid first-hit byte of the s3 word, the rules are:

* BTB: without a valid s3 word, ``t`` is set. With a valid s3 word, ``q < o``; or ``q = o``, unless ``t`` is set, ``y`` equals the byte's type and is 1, 2, 6 or 7, and bits 15:1 of the entry's next equal ``T[15:1]``; or ``t`` is set and no first hit lies at or before ``o``.
* TAGE: the s2 and s3 words are valid, and some slot that is paired with a conditional branch of ``M`` up to ``o`` (as in TAGE update below) gives a write to a table that takes part. With ``P`` and the predicted direction from the s3 word, that is table ``P`` when the slot was used and ``P`` is not 0, or table ``P + 1`` when the slot was mispredicted and ``P < 4``.
* ITTAGE: the s4 word is valid, ``t`` is set, ``y`` is 4 or 5, and either the provider ``P`` is not 0 and table ``P`` takes part, or the entry's next differs from ``T``, ``P < 3`` and table ``P + 1`` takes part.

These rules see the rows only as the prediction saw them, so an update can still leave every row as it read it.
That happens when a counter or a useful field is already at its limit, when the rows have changed since the prediction, when a table that did not take part in the prediction takes part in B's first cycle (an allocation can then write what the entry already holds), or when a return or indirect branch at ``o`` already holds ``T[15:1]``, whose way's target bits the entry does not show.
Such an update still holds s1 for two cycles.
For the same reason an update can be skipped that would have changed a row: when the rows have changed since the prediction (another block's allocation replaced the way that predicted this one), or when the BTB took no part in the prediction and holds a way of the block up to ``o`` that a not-taken commit would invalidate or whose bias it would lower.
A correctly predicted block whose used slots all hold strong counters wants no update, so a strong provider's useful field is not raised and a stale not-taken way before ``o`` is not invalidated.

uBTB update
~~~~~~~~~~~

Made for every commit inside the window, while the uBTB is enabled, on the valid entry whose tag is ``A[16:1]``:

* ``t`` set and found: end, type and target are written. The counter becomes 3 for a type other than conditional, ``inc`` when the end position was already ``o``, and 2 otherwise.
* ``t`` set and not found: the entry at the replacement pointer is written (counter 2 for conditional, 3 otherwise) and the pointer advances modulo ``UBTB_ENTRIES``.
* ``t`` clear and found with its end position at or below ``o``: a conditional entry's counter is decremented, and any other entry is invalidated.

BTB update
~~~~~~~~~~

For each valid way of the two rows whose tag matches its line and whose position ``r`` lies in the block, with ``r <= o``:

* ``r = o`` and ``t`` set: type becomes ``y`` and target ``T[15:1]``, and when ``y`` is 0 the bias is updated as below.
* ``M[r]`` set: the type becomes conditional, and the bias is ``inc`` when ``K[r]`` is set and ``dec`` otherwise.
* otherwise the way is invalidated.

When ``t`` is set and no such way lies at ``o``, a way is allocated in the row of the line that holds ``A + o``, after the updates above: the lowest way that was invalid as read, else the way at that bank's allocation pointer, and only in that case the pointer advances (modulo 4).
The new way holds the tag, position, type ``y``, bias 2 for a conditional branch and 3 otherwise, and ``T[15:1]``.

TAGE update
~~~~~~~~~~~

A branch at block position ``r`` has the address ``A + r``, its line ``(A + r)[47:5]`` lies in bank ``h = (A + r)[5]``, and its line position is ``p = (A + r)[4:1]``.
Each slot ``(h, e)`` is paired with the conditional branch of ``M`` at the smallest ``r <= o`` in bank ``h`` with ``p[1:0] = e``, if there is one, with direction ``d = K[r]``.
For each paired slot, with ``P``, counter and predicted taken from the s3 word:

* when the slot was used, ``P`` is not 0 and table ``P`` is written: if its entry is still valid with ``tag_P``, its counter is ``inc`` for ``d`` set and ``dec`` otherwise, and its useful bits are ``inc`` when the predicted taken equals ``d`` and ``dec`` otherwise;
* when the slot was mispredicted (used with predicted taken unequal to ``d``, or not used with ``d`` set) and ``P < 4``, table ``a = P + 1`` is written if it may be. If its entry is invalid or has useful bits of 0, the entry is replaced by valid, ``tag_a``, counter 4 for ``d`` set or 3 otherwise, and useful 0. Otherwise only its useful bits are decremented.

ITTAGE update
~~~~~~~~~~~~~

With ``P``, indices, tags and counter from the s4 word:

* when ``P`` is not 0 and table ``P`` is written, and its entry is still valid with ``tag_P``: if its target equals ``T``, the counter is ``inc`` and useful becomes 1; otherwise useful becomes 0, and the target is replaced by ``T`` when the counter is 0, else the counter is ``dec``.
* when the entry's next differs from ``T`` and ``P < 3``: table ``a = P + 1``, if it may be written, gets valid, ``tag_a``, counter 0, useful 0 and ``T`` when its entry is invalid or not useful, and otherwise its useful bit is cleared.

Further rules
~~~~~~~~~~~~~

* Counter updates in W act on the entry's own fields as read in cycle R, never on the values stored in the meta words.
* A BTB allocation pointer advances only when its bank is written in W.
* Invalidated BTB ways keep their other fields.
* The return-stack enable, like the table flags, is the one of the block's s1 cycle. A recovery push or pop after a redirect follows the redirect alone.
* The s4 word's provider counter is zero when there is no provider.
* The meta valid bits that B uses are those of the cycle in which A read the words.
* A uBTB clear at the same edge as a uBTB update cancels the update, and the replacement pointer keeps its value. A restart that cancels a return-stack recovery cancels its push as well.

Where requests meet
-------------------

===================================================== ====================================================================================================
meeting                                               outcome
===================================================== ====================================================================================================
redirect and s3 or s4 override in one cycle           the redirect wins, the overrides have no effect
s4 and s3 override in one cycle                       s4 wins
redirect naming the block in s2, s3 or s4             that block keeps its entry and writes no later meta; training skips the tables whose meta is missing
redirect and commit in one cycle                      both act; a restart's flush point is checked against the commit pointer after the commit
training update and redirect                          R never falls in the cycle after a redirect; an update whose R meets a redirect is retried
training update and full FTQ                          both hold s1 only
table update and sweep of the same table              the swept table is not written
configuration and blocks in flight                    blocks keep the flags and indices of their s1 cycle
uBTB update and s1 lookup in one cycle                s1 sees the old contents
meta read for recovery and for training in one cycle  recovery reads, training's A stage waits
override of an entry being accepted in the same cycle the entry counts as accepted: squash, and it is sent again
two redirects in consecutive cycles                   each acts in turn; return-stack recoveries apply in order
packet with the resolve queue full                    dropped, error flag set
===================================================== ====================================================================================================

Reset
-----

``rst_n`` is the core's reset and reaches instruction fetch and the backend at the same edge, so the backend's credits, redirects and commits in flight are dropped with it.
The block registers ``rst_n`` once, and the logic takes its reset from that register, one cycle late.
Only the valid bits of the east input registers take ``rst_n`` itself.

Cycle 0 is the first cycle with ``rst_n`` high, and ``rst_n`` is low in cycles ``a`` to -1 (``a <= -1``).
The registers take their reset values at the ends of cycles ``a + 1`` to 0, and the logic runs from cycle 1.
The three valid outputs are ANDed with the registered reset, so they are low from cycle ``a + 1`` on, as with a reset that reaches the registers directly.

============== ============ ==================== ====================================== ============================
cycle          ``rst_n``    registers            ``ifu_valid``, ``ifu_squash_valid``,   ``ifu_target``,
                                                 ``be_credit``                          ``ifu_squash_idx``
============== ============ ==================== ====================================== ============================
``a``          low          run                  driven by the logic                    driven by the logic
``a + 1``      low [#]_     reset at the end     0                                      driven by the logic
``a + 2`` to 0 low, high in reset at the end     0                                      0
               cycle 0
1              high         run                  0                                      0
2 to 9         high         run                  driven by the logic, ``be_credit`` 1   driven by the logic
============== ============ ==================== ====================================== ============================

.. [#] High when ``a = -1``, and the next row is then empty.

* ``be_redirect_valid`` and ``be_resolve_valid`` are accepted in every cycle with ``rst_n`` high, cycle 0 included, and ignored in every cycle with ``rst_n`` low. A transfer in cycle 0 is captured and acts in cycle 1. A redirect or resolve packet sent while ``rst_n`` is low is dropped.
* A single cycle with ``rst_n`` low is a full reset. For such a pulse (``a = -1``) the valid outputs are low in cycles 0 and 1, while ``ifu_target`` (its error flag included) and ``ifu_squash_idx`` can still show their old values in cycle 0.
* Only a redirect may be sent before the first credit. A resolve packet needs a credit, and the first one arrives in cycle 2.
* ``ifu_ready`` has no lasting effect while the valid outputs are held low, and nothing the block does in cycles ``a + 1`` to 0 survives the reset.

After the reset the FTQ and resolve queue are empty, the uBTB is invalid, the return stack is zero, history is zero, the BTB allocation pointers are 0, configuration is at its defaults and the run flag is clear.
The SRAM tables keep unknown contents until their sweep in cycles 1 to 256.
A restart redirect may be sent in cycle 0.
