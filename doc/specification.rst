Pegmatite-SPG specification
===========================

Pegmatite-SPG is the shot-path generator of one writing stripe of the mask writer's data path. It takes cubic Bezier figure edges from the pattern decompressor, flattens them into line segments, sweeps the stripe band by band in y, pairs the edges of each band into trapezoid strips, joins strips across bands, and sends trapezoid shots to the shot sequencer. The block is one flat ASAP7 macro clocked at 1.0625 GHz. The ports and registers are given in the interface document (Pegmatite-SPG interface). This document defines the function exactly enough for the reference model (``model/pspg_model.py``) and the RTL to give the same shot stream bit for bit, and it derives the main sizes, capacities and budgets.

Units and coordinates
---------------------

All coordinates are unsigned fixed-point integers. Their least significant bit is the coordinate unit (cu). A row is 16 cu in y. The band height is ``H = 2**h`` rows, with ``h`` from 0 to 6 (register ``BAND``), so a band is ``2**(h+4)`` cu tall. Band ``j`` covers ``j * 2**(h+4) <= y < (j+1) * 2**(h+4)``, and the boundary ``j`` lies at its top, ``y = j * 2**(h+4)``. Band indices are 24-bit.

Edges, strips and shots carry x in quarter units (qu, 0.25 cu) relative to the stripe origin ``ORIGIN_X``, as 19-bit unsigned numbers. Inside the lanes, y is also handled in qu. The boundary ``j`` lies at ``Y(j) = j * 2**(h+6)`` qu, and a band is ``HQ = 2**(h+6)`` qu tall.

Division in this document is floor division (rounding toward minus infinity), written ``//``, and ``>>>`` is an arithmetic shift right, which also rounds toward minus infinity.

Edge records
------------

The edge stream carries one 256-bit record per transfer. A record is one cubic Bezier edge ``P0 P1 P2 P3`` of a figure side, oriented so that y does not decrease from ``P0`` to ``P3``.

=========  ======  ===========================================================
bits       field   meaning
=========  ======  ===========================================================
27:0       x0      x of P0, cu
55:28      y0      y of P0, cu
83:56      x1      x of P1
111:84     y1      y of P1
139:112    x2      x of P2
167:140    y2      y of P2
195:168    x3      x of P3
223:196    y3      y of P3
224        dir     winding of the side: 1 adds +1 to the winding count, 0 adds -1
232:225    tag     figure tag, carried to every shot of the figure
233        chain   the next record of the stream continues this side from P3
234        last    last record of the stripe; its other fields are ignored
255:235    --      zero
=========  ======  ===========================================================

The decompressor meets these preconditions. The block does not check them, and its output is undefined where they fail.

* ``y0 <= y1 <= y2 <= y3`` and ``y3 - y0 < 2**17``. The control polygon is monotonic in y, so the curve is too.
* Every control point lies in the stripe with a margin, ``16 <= x - ORIGIN_X < 2**17 - 16``.
* A figure is a closed region that neither overlaps another figure nor intersects itself. Its boundary is split at every local minimum and maximum of y into sides, each of which runs from a top vertex down to a bottom vertex. A side is one record, or a chain of records of at most 32 (Capacities) in which each record but the last has ``chain`` set and ``P0`` of the next record has the y of ``P3`` of the one before. Their x differ only where a horizontal piece of the boundary joins them. The records of a chain follow each other directly in the stream.
* Horizontal pieces of the boundary are not sent. A horizontal piece between two records of one side that runs downward leaves them in one chain. The ``dir`` bits of a figure's sides give the region inside the figure a winding count of +1 or -1 and the outside 0.
* Sides are sent in order of ``y0`` of their first record (their first row). The records of a chain count as one entry of that order.
* Every part of a figure's boundary stays at least twice the flattening tolerance plus 8 cu away, measured in x at equal y, from every other part of the same or another figure, except near a vertex that the two parts share. Figures therefore stay at least that far apart, so that neither flattening nor the rounding of a run (under 4 cu on each side) can make two sides cross or touch. On a segment flatter than 45 degrees, the rounding of its ends in y adds up to its slope (x per y) times a quarter cu on each side, which the separation must also cover.
* Two sides that leave one top vertex and both cross boundary ``j0`` are at least 1 cu apart at boundary ``j0`` or at boundary ``j0 + 1`` (a side that ends above it is taken at its end point), so that their first edges differ in ``x_top`` or ``x_bot`` and take their order from it.
* Every stripe ends with exactly one record that has ``last`` set.

Band sampling
-------------

A side is represented in the sweep by its x at every band boundary that it crosses, taken from the flattened side. The first boundary of a side is ``j0 = ceil(y0 / 2**(h+4))`` for ``y0`` of its first record, and the last is ``j1 = ceil(y3 / 2**(h+4))`` for ``y3`` of its last record. The side has an edge in each band ``j0 <= j < j1``, which are the bands whose top boundary it crosses (``y0 <= j * 2**(h+4) < y3``), and no edge if ``j1 <= j0``. A side that ends inside a band keeps the x of its end point down to the band's bottom.

Every side rounds both ends the same way, so the two ends of every horizontal piece of a figure move to the same boundary, and the edges of a band pair exactly as the figure's cross-section at the band's top boundary. Every top sample lies on its side, so separate figures never interleave at a top boundary. A figure's top, its bottom and each horizontal piece of its boundary move down to the next boundary. A figure therefore loses less than one band at its top and gains less than one band at its bottom, where its sides run on vertically from their end points, and a figure that crosses no boundary is not written. Every other point of a shot boundary lies within the flattening tolerance plus the x rounding of the edge (below) of the flattened side, and is never more than one band in y from the true curve. Below the end of a side, a side of another figure can pass the end's x inside the band, so shots of separate figures can overlap, but only within one band below a bottom or a horizontal piece of one of them.

An edge is a run of one or more bands that one straight piece describes. It holds the x at its first boundary, a per-band step and a band count. A run of bands over which a single flattened segment spans is one edge with the slope of that segment. A band that contains a joint between segments (or between records of a chain), or whose top boundary holds a joint between records of a chain, is one edge of one band, the chord between the samples at its two boundaries. The last band of a side that ends inside it is the chord from the sample at its top boundary to the side's end point. Each edge starts at exactly the x where the previous edge of the side ended, so x order is kept across edges and the edge list never needs sorting after insertion.

Lane flattening
---------------

A lane flattens one side at a time by adaptive forward differencing in 48-bit signed arithmetic with 24 fraction bits below the cu.

Setup. For the record being flattened, the lane takes ``X_i = x_i - ORIGIN_X`` and ``Y_i = y_i - y0`` for the four control points and computes

* ``a = -X0 + 3*X1 - 3*X2 + X3``, ``b = 3*X0 - 6*X1 + 3*X2``, ``c = -3*X0 + 3*X1`` (and the same for y),
* the point ``p = X0 << 24``, and the differences at level 0 (step 1 in t): ``d1 = (a + b + c) << 24``, ``d2 = (6*a + 2*b) << 24``, ``d3 = (6*a) << 24``,
* the level ``L = 0`` and the step index ``k = 0``.

At level ``L`` the parameter step is ``2**-L``, and ``t = k * 2**-L``. The lane never goes beyond ``L = 8``. Because the fraction has 24 = 3 * 8 bits, every halving below is exact, and every point is the exact value of the cubic at its t.

Step rule. The lane does exactly one of the following at a time, in this order of priority. A step takes one cycle, and a halving or a doubling at most three.

1. If ``k == 2**L``, the record is finished.
2. If ``B > T`` and ``L < 8``, halve: ``d3' = d3 >>> 3``, ``d2' = (d2 >>> 2) - d3'``, ``d1' = (d1 >>> 1) - (d2 >>> 3) + (d3 >>> 4)``, ``L' = L + 1``, ``k' = 2*k``.
3. If ``L > 0``, ``k`` is even and ``B2 <= T``, double: ``d1' = 2*d1 + d2``, ``d2' = 4*d2 + 4*d3``, ``d3' = 8*d3``, ``L' = L - 1``, ``k' = k / 2``.
4. Otherwise step: ``p' = p + d1``, ``d1' = d1 + d2``, ``d2' = d2 + d3``, ``k' = k + 1``.

The bound is ``B = max(|d2x| + |d3x|, |d2y| + |d3y|)``, and ``B2`` is the same bound on the doubled differences, ``max(|4*d2x + 4*d3x| + |8*d3x|, |4*d2y + 4*d3y| + |8*d3y|)``. The tolerance is ``T = TOLERANCE << 20``, so the register ``TOLERANCE`` counts sixteenths of a cu. Halving and doubling never alternate without a step between them. After a halving, the doubled differences are exactly the differences before it, whose bound exceeded ``T``, so no doubling follows. After a doubling, the new bound is the ``B2`` that was within ``T``, so no halving follows.

Segments. Each step produces a segment from the point before it to the point after it. The lane rounds both ends to qu, ``xq = p_x >>> 22`` and ``yq = 4*y0 + (p_y >>> 22)`` (y absolute), and works only with these rounded ends from here on. Before the first step of a side the current segment is the single point ``P0`` of its first record. When a record of a chain finishes, the lane continues with the next record, whose first segment starts at its own ``P0``. Where a horizontal piece joins the two records, no segment covers it, and since it lies at one y it holds no sample.

The sample of a side at boundary ``j`` is ``S(j) = xp + ((Y(j) - yp) * (xc - xp)) // (yc - yp)``, taken on the first segment ``(xp, yp) -> (xc, yc)`` with ``yc >= Y(j)``. Where ``Y(j) <= yp`` (only at the first point of a side) the sample is ``xp``.

Edge rule. To produce the edge that starts at boundary ``j`` with start x ``xs``, the lane steps until the current segment reaches ``yc >= Y(j+1)``. If the side ends before that, its last segment ends at ``(xc, yc)``, and the edge is the closing chord with ``count = 1``, ``step = xc - xs`` and ``more = 0`` where ``yc > Y(j)``. Where ``yc <= Y(j)`` the side has no edge in the band. Otherwise:

* if ``yp < Y(j)``, or ``yp = Y(j)`` where ``yp`` is not the first row of a chain's later record (the segment spans the whole band), the edge is a run. Its ``count`` is the largest power of two that is at most ``min(16, (yc - Y(j)) // HQ)``, and ``step = (S(j+count) - xs) >>> log2(count)``;
* otherwise it is a chord with ``count = 1`` and ``step = S(j+1) - xs``. Where a chain's records join on the boundary, ``xs`` is the upper record's end and the segment starts at the lower record's ``P0``, so the step between them is kept to this one band.

The next edge of the side starts at boundary ``j + count`` with ``xs + count * step``. The first edge of a side starts at ``j0`` with ``xs = S(j0)``. A run aims at the sample at its last boundary, and its step is rounded down to a quarter cu, so an edge of ``n`` bands ends less than ``n`` qu left of that sample, under 16 qu (4 cu) for the longest run. Every edge aims at the true sample again, so the error never grows along a side.

The ``more`` bit of an edge is 1 when the record that holds the edge's last segment reaches below the edge's end (``4*y3 > Y(j + count)``) or has ``chain`` set, and 0 on a closing chord. A side whose edge has ``more = 1`` therefore has a further edge. A lane answers a continuation request for a side without one with a dead entry (below), which these rules never call for.

Edge entry
----------

Each edge in the active-edge list is a 64-bit entry.

=======  =======  ==============================================================
bits     field    meaning
=======  =======  ==============================================================
18:0     x        x at the top boundary of the current band, qu, stripe-relative
38:19    step     signed x step per band, qu
44:39    count    bands left, including the current one (1 to 16); 0 for a placeholder
45       more     the side may continue after this edge; in a placeholder, 1 while
                  waiting and 0 when dead
46       dir      winding direction
54:47    tag      figure tag
57:55    lane     lane that holds the side
63:58    slot     lane slot of the side (the slot number is 5 bits; bit 63 is 0)
=======  =======  ==============================================================

The budget is exact at 64 bits. x is 17 integer bits of cu (a stripe of ``2**17`` cu) and 2 fraction bits. The step has the same scale with a sign, which holds the largest chord that the stripe allows. Runs are cut at 16 bands, and a longer run continues in a further edge. With the two fraction bits, a run of 16 bands ends less than 4 cu from its sample, against 15 cu without them.

Ingest and lanes
----------------

The ingest accepts records while the stripe runs. It assigns each side to a lane in turn: the n-th side of the stripe (counting chains once) goes to lane ``n mod LANES``, and every record of a chain goes to the lane of its first record. A record that continues a chain is sent to its lane when the lane has a free slot, and a record that opens a side only when the lane has two. The second slot is kept for the chain's next record, which the lane may need before it can finish the opening. A record that opens a side is sent only when its first band ``j0`` is at most one band ahead of the band being swept (``j0 <= B + 1``, where ``B`` is the band of the current or last sweep). The lanes therefore work one band ahead of the sweep and never further.

Each lane owns one 64x256 SRAM, used as 32 slots of two rows. A slot holds either a queued record (row ``2*s``) or the parked state of an open side (both rows). The ingest writes a record into a free slot. An ingest write has priority over the lane's own access to the SRAM in the same cycle. A lane keeps the heads of queued sides in arrival order and links the records of each chain.

A lane serves two kinds of work, and continuation requests always come first:

* a continuation request from the sweep names a slot and a position in the edge list. The lane restores the side's state, produces its next edge, writes it into that position, and parks the state again;
* an opening takes the oldest queued side whose first band is the band being collected. The lane first reserves an entry in the opening sorter, then produces the side's first edge and hands it to the sorter.

Because a lane holds a sorter entry before it starts an opening, an opening never waits on a full sorter inside the lane, and continuations can always complete. A side with no edge is dropped at its opening, and its slot and reserved sorter entry are released.

Slots are freed at fixed points. The slot of a chain's later record is freed when the lane loads that record. The slot of a side is freed when the lane emits its last edge with ``more = 0``, answers a request with a dead entry, or drops a side that has no edge. A lane therefore holds at most 31 sides that are queued or open, and a lane whose opening waits for a chain record always has a slot for it.

Active-edge manager
-------------------

The manager holds the edge list in eight two-port 128x64 banks. Array ``A`` is rows 0 to 63 of every bank and array ``B`` rows 64 to 127, so each array holds 512 entries. Position ``i`` of an array is row ``i / 8`` of bank ``i mod 8``. The two arrays alternate between current (read) and next (written) at every pass.

Sweep. A pass reads the current array from position 0 upward, two positions a cycle, and merges in the sorter's openings of the band. It writes the merged list, in x order, into the next array from position 0 upward, two entries a cycle. For each entry read:

* a placeholder with ``more = 1`` stops the pass at its position until the lane has written the continuation there;
* a dead entry (placeholder with ``more = 0``) is dropped, in merge passes too;
* an edge is passed on.

In the final pass of a band every edge is also sent to the strip generator with ``x_top = x`` and ``x_bot = x + step``. An edge with ``count > 1`` is then written with ``x + step`` and ``count - 1``. An edge with ``count = 1`` and ``more = 1`` leaves a placeholder (``count = 0``, ``more = 1``, with its lane and slot) at its new position, and a continuation request for that position goes to its lane. An edge with ``count = 1`` and ``more = 0`` is not written.

Merge order. Openings and list edges are merged by ``(x_top, x_bot)``. Under the preconditions, two edges with equal keys coincide over the whole band and bound a strip of zero width, which the strip generator drops, so their order does not change the shot stream and is left free.

Opening sorter. The sorter holds 16 entries. It keeps the openings of the band being swept ahead of those of the next band, and sorts each band's openings by ``(x_top, x_bot)``. A lane reserves an entry before it computes an opening, and an entry is released when a pass has merged it.

Passes. The sweep of band ``b`` starts when the previous pass has finished and either

* every opening of band ``b`` is in the sorter, which is known when no lane holds a queued or unfinished opening for band ``b`` and the ingest holds a record with a first band after ``b`` or has taken the stripe's last record (a final pass; a chain record held at the ingest counts with the first band of its side), or
* the sorter holds 16 openings of band ``b`` and more are to come (a merge pass).

A merge pass copies the list and the 16 openings into the next array unchanged, without advancing edges or sending anything to the strip generator, and releases the 16 sorter entries. A band with ``n`` openings therefore takes ``ceil(n / 16) - 1`` merge passes before its final pass, or none for ``n <= 16``. After the final pass of band ``b`` the next band to sweep is ``b + 1`` when the list is not empty. An empty list with no opening for ``b + 1`` skips ahead to the first band of the ingest's next side, and the stripe ends when the list is empty and the stripe's last record has been taken.

Write-back hazard. A pass writes the next array at most four cycles after the read that it follows from, and the next pass starts at once. The manager counts the entries written by the last pass and never reads a position that has not been written, so a short list waits out the write latency and a long one does not wait.

Continuations. A lane writes a continuation, or a dead entry, into its placeholder through a bank write port that the sweep does not use in that cycle. While a pass waits at a placeholder, it leaves every write port free, because the placeholder's own bank may be one that the pass would otherwise hold. At most one lane writes to a bank in a cycle, so up to six entries a cycle enter the list. A continuation has until the sweep reaches its position. The request queue of each lane holds 8 requests, and the sweep stalls while the queue of the lane that it must request from is full.

Throughput. A pass reads two entries and writes two entries a cycle, and a strip takes two edges, so the sweep delivers up to one strip a cycle. The sweep holds at most two continuation requests that its lanes have not yet taken, and a request holds its place for three cycles, so a band in which most edges end (chords of curved sides) is swept at about two edges in three cycles. At sustained load the shot rate is one a cycle, bounded by the formatter.

Pass time. A pass over ``l`` list entries and ``k`` openings, which meets ``p`` placeholders and sends ``r`` continuation requests, takes at most ``(l + k + 1) / 2 + (3k + 1) / 2 + p + r + 4`` cycles from its start to its end, both included, plus its waits, where ``/`` rounds down. A cycle takes at most two entries. An opening can take a cycle of its own and one more while the next opening loads, a placeholder, filled or dead, splits a pair, a request holds its place for three cycles, and the pass start, the read latency and the write-back of the previous pass take four more. A merge pass has ``k = 16`` and ``r = 0``, so it takes at most ``(l + 17) / 2 + p + 28`` cycles plus its waits. The waits are the cycles in which the next list entry is a placeholder that its lane has not yet filled, those in which the strip generator holds the sweep (a final pass only), and those in which the request at the front of the queue waits for a full lane queue.

A lane serves its requests in order, each after the job that it is doing. A continuation takes its lane, from taking the request to handing over the continuation, one cycle for each step, at most three for each halving or doubling since the side's last edge, at most eight for each record of a chain that it moves on to, and at most 20 cycles besides, of which up to 12 are the division of the sample. It waits besides in the cycles in which the ingest writes to the lane's SRAM, while the manager has not taken the lane's previous continuation, and while the next record of its chain has not arrived. The steps follow the curve, so a continuation has no fixed bound.

Strip generator
---------------

The strip generator keeps a winding count over the edges of a band in x order. An edge with ``dir = 1`` adds 1 and one with ``dir = 0`` subtracts 1. A strip opens at an edge where the count leaves 0 and closes at the edge where it returns to 0. The strip is ``(xl_top, xl_bot, xr_top, xr_bot, tag)``, from the left edge's ``x_top`` and ``x_bot``, the right edge's ``x_top`` and ``x_bot``, and the left edge's tag. Where a shallow side passes under the closing end of its partner inside the band, the left edge's ``x_bot`` exceeds the right edge's, and the strip then takes the right edge's ``x_bot`` as ``xl_bot`` too. A strip whose top and bottom widths are then both zero is dropped. The count is cleared at the start of every band.

Shot merger
-----------

The merger keeps the open trapezoids of the previous band in x order in one 256x128 SRAM and writes those of the current band into the other. The two swap at every band. A trapezoid is ``(band, height, xl_top, xr_top, dl, dr, tag)``. Its top lies at band ``band``, it is ``height`` bands tall, ``dl`` and ``dr`` are its left and right steps per band, and its bottom x are ``xl_top + height*dl`` and ``xr_top + height*dr``.

For the strips of band ``b`` in x order and the open trapezoids ``P`` in x order, the merger repeats, while either remains:

* if the next trapezoid ends at ``b`` (``band + height = b``), has bottom x equal to the strip's ``xl_top`` and ``xr_top``, has ``dl = xl_bot - xl_top`` and ``dr = xr_bot - xr_top`` of the strip, has the strip's tag, and ``height < MAX_SHOT.height``, the strip extends it by one band and both are taken;
* otherwise, if the trapezoid's bottom ``xl`` is at most the strip's ``xl_top``, or no strip is left, the trapezoid is closed and taken;
* otherwise a new trapezoid of height 1 is opened from the strip, and the strip is taken.

Extended and new trapezoids are written to the current band's list. At the end of the stripe every open trapezoid is closed in x order. A band with more than 256 open trapezoids is an overflow.

Closing a trapezoid sends its shots. With widths ``wt = xr_top - xl_top`` and ``wb = xr_bot - xl_bot`` and the maximum width ``W = 4 * MAX_SHOT.width`` in qu, the trapezoid is cut into ``n = ceil(max(wt, wb) / W)`` shots. The cut points are ``ct(i) = min(xl_top + i*W, xr_top)`` at the top and ``cb(i) = min(xl_bot + i*W, xr_bot)`` at the bottom, for ``i`` from 0 to ``n``, and shot ``i`` spans ``ct(i)..ct(i+1)`` at the top and ``cb(i)..cb(i+1)`` at the bottom. Shots are sent from left to right. Neither width nor height of a shot exceeds ``MAX_SHOT``. A ``MAX_SHOT.width`` of 0 is taken as 1, and a height of 0 as 1.

Shot records
------------

=========  ========  ===========================================
bits       field     meaning
=========  ========  ===========================================
18:0       xl_top    qu, stripe-relative
37:19      xr_top    qu
56:38      xl_bot    qu
75:57      xr_bot    qu
99:76      y         top row of the shot, ``band * H``
112:100    rows      height in rows, ``height * H``
120:113    tag       figure tag
121        end       end of the stripe; every other field is 0
122        error     the stripe overflowed (only with ``end``)
127:123    --        zero
=========  ========  ===========================================

Every stripe ends with one end record. A stripe whose capacity was exceeded ends with an end record that has ``error`` set.

Stripe sequence and configuration
---------------------------------

Software writes the next stripe's settings (``TOLERANCE``, ``BAND``, ``MAX_SHOT``, ``ORIGIN_X``) and then writes 1 to ``CTRL.COMMIT``. The register file copies the written set into a committed set, which stays unchanged until the core has loaded it. The core loads a committed set only between stripes. ``edge_in_ready`` stays low after reset and after each stripe's last record until a committed set has been loaded. Loading a set clears the commit, and a write to the settings after the commit changes only the set after it. A stripe therefore never runs with a half-written or reset set, and software may write the next set at any time during a stripe.

A stripe runs from the first record after the load to its last record. After the last record the core sweeps the remaining bands, closes every trapezoid and sends the end record, and then sets ``STATUS.DONE``. The drain time after the last record has no fixed bound, because it follows the steps of the open sides and the shots of the trapezoids that close at the end. It is the time of the passes of the remaining bands (Active-edge manager, Pass time) and of the closing of the open trapezoids. ``STATUS.DONE`` stays set for at least two ``clk`` cycles, so ``clk_axi`` samples it at least once. The next stripe's load follows within 8 ``clk`` cycles of the end record, or of the write that commits the set if that comes later, and ``edge_in_ready`` rises with it.

Capacity errors
---------------

Three capacities can be exceeded. Each sets a sticky bit in ``STATUS`` that stays until the next stripe's set is loaded, raises ``irq`` where enabled, and aborts the stripe.

=============  ======================================================================================
bit            condition
=============  ======================================================================================
ERR_LIST       a pass must write a 513th entry into the edge list
ERR_LANE       the ingest holds a record that it may send, its lane lacks the free slots that the record needs, the last pass
               has finished, and no lane has work left, so the block cannot make progress
ERR_MERGE      a band leaves more than 256 open trapezoids
=============  ======================================================================================

A stripe reports the first capacity that it exceeds. Where the final pass of a band exceeds the edge list and the strips of the same band exceed the merger, either bit or both can be set, because the two are found in different units in the same few cycles. A merge pass exceeds the edge list before any strip of its band is formed, so it sets ERR_LIST alone.

An aborted stripe takes and discards the rest of its records up to its last one, sends no further shot, and ends with the end record that has ``error`` set. The shots sent before the abort are the first shots of the stream that the stripe would give without the limit.

Capacities and the deadlock argument
------------------------------------

The edge list holds 512 entries a band, among them the placeholders and dead entries of sides whose edge ends in the band before. The lanes hold ``31 * LANES`` sides (124 at ``LANES = 4``, the built design). Open sides are never more than the edges of a band, but a lane's share depends on the order of the sides, so a band can stop on ERR_LANE with fewer than 124 sides open when they fall unevenly on the lanes. Every record of a chain takes a slot of its lane from the ingest until the lane loads it, and the whole chain reaches the lane before the side's first band is swept. A side of more than 32 records, or of fewer when its lane holds other sides or chain records then, stops the stripe on ERR_LANE.

The design cannot stop without an error. The sweep of band ``b`` waits only on placeholders, a full request queue or the ingest. A placeholder is filled by a lane, and a lane always serves continuation requests ahead of openings, needs only its own SRAM and a bank write port for them, and never waits on the sorter because it reserves an entry first. A full request queue drains for the same reason. The ingest waits only on lane slots, and a slot is freed when a side ends in a pass, which the sweep makes at every band. The exception is a chain whose records fill its lane before the side's first band is swept, which no pass can free and which ends the stripe on ERR_LANE. Where no pass can start and no slot can be freed, ERR_LANE is raised. With one band between the lanes and the sweep, the list holds only the edges of the current band and the first edges of the next, which removes the deadlock in which lanes fill the list with future edges.

Resets
------

Both resets are synchronous and active low. ``rst_n`` resets the core, which is everything on ``clk``. ``axi_rst_n`` resets the register file on ``clk_axi``. Each reset is registered once at its pin and then passes two more register stages before it reaches the logic. Each lane, the manager, the strip generator and the merger take the core reset, ORed with the abort flush, through one more register of their own, so their reset and flush arrive one cycle later than the ingest's. The ready and valid registers of the ports are held low from the pin register on and released only after the last stage. Every clock gate's enable is ORed with its reset, so gated registers see the reset.

=============  ============================  ====================================================================
reset          minimum length                what it clears
=============  ============================  ====================================================================
``rst_n``      8 ``clk`` cycles              the lanes, the edge list, the merger, the shadow settings, the
                                             counters and the error bits; the stripe restarts at its first record
``axi_rst_n``  4 ``clk_axi`` cycles          the register file: settings, committed set, interrupt mask and any
                                             transfer in progress
=============  ============================  ====================================================================

A reset of one domain alone leaves the other running. While the core is in reset, the register file holds its request to the core low, keeps a committed set that the core has not loaded until the core can load it, and answers a read of a core register (``STATUS`` excepted) with SLVERR and data 0. While the register file is in reset, the core keeps its loaded settings and finishes the stripe that it runs, and its acknowledge is held low, so no commit is replayed or invented. After ``axi_rst_n`` the settings return to their reset values, and nothing is committed until software commits again.

Clocks
------

``clk`` has a period of 941.176 ps. ``clk_axi`` is ``clk`` divided by two in the clock generator, with rising edges that coincide with rising edges of ``clk``, and a period of exactly 1,882.352 ps. Every path between the two clocks is timed within one ``clk`` period. Requests between the domains are four-phase levels, because ``clk_axi`` samples only every other edge of ``clk``, and counters and status are read from ``clk`` registers over the one-period path.

In scan shift mode both clock ports carry the 100 MHz shift clock, ``scan_mode`` and ``scan_en`` are 1, and 12 chains shift, split by clock domain.

Clock trees
-----------

The ``clk`` pin sits at the center of the north edge. The tree builder makes the register tree from a BUFx12f root buffer, with BUFx4, BUFx8 and BUFx12f buffers, sink clustering and balanced levels, and the root level is routed on the root non-default rule (double spacing). Clock nets route on M5 to M7 and are estimated at M5's resistance until they are routed. The seven clock gates at ``LANES = 4`` (one for each lane, the manager's sweep, the manager's head register and the merger) are swapped to ICGx4 before the tree is built, because each drives a whole subtree. The ungated registers (the ingest, the formatter and the reset pipelines) hang on the ungated part of the tree, from which the SRAM clocks are also taken.

When the tree is built, a register that hangs more than 60 um (``clock_leaf_reach``, in x plus y) from the buffer that drives its clock net gets a BUFx8 of its own. The buffer is placed at the mean position of the far registers of that net, and they share it. In run I (the run record Run I: merger SRAMs on the south strip) the builder had left lane 2's ``idle`` register 92 um from its buffer, which gave it 80.2 ps of clock slew at TT against 60 ps. In run J (the run record Run J: SRAM mesh, SLVT repair and retuned SRAM clocks) that register was the only one to get a buffer.

The SRAM clock pins (``clk``, and ``wclk`` and ``rclk`` of a bank) are taken off the clock nets while the register tree is built, so that the tree builder does not give them a tree of their own. Each SRAM is then hung back on the ungated tree through a chain of its own. The chain is sized so that the SRAM's clock pin sees the edge 30 ps (``macro_clock_early``) before the mean arrival of its neighbors, the 64 registers of the same unit (its lane, the manager or the merger) nearest to its clock pin. The early edge gives the SRAM read path, the longest macro path, its time back, and costs the write path, which has more slack.

=============  ======  ==========================================================================
part           cell    place and purpose
=============  ======  ==========================================================================
tap            tree    the nearest buffer of the ungated tree whose output sees the edge at least
                       90 ps before the neighbors' mean (the 30 ps lead and 60 ps for the chain,
                       ``macro_tap_lead``), or the clock root where no buffer is early enough
feed buffer    BUFx8   beside the tap, so that the chain adds one input pin to the tap's load and
                       the registers below the tap keep their arrival
repeaters      BUFx8   one every 50 um (``macro_feed_spacing``) along the feed, first north or
                       south from the tap and then east or west
delay buffers  BUFx4   beside the SRAM, ahead of the driver, as many as the lead needs
driver         BUFx8   in the row of the SRAM's clock pin, 1 um outside the halo on the pin's
                       side, driving the SRAM's clock pins
=============  ======  ==========================================================================

Each SRAM clock pin loads 25 fF. An x4 buffer in the driver's place took 60 to 95 ps in run I and set the chain's step, and a delay buffer ahead of the x8 driver took about 25 ps in run J. Without the repeaters, the taps of the west SRAMs were the root's delay buffers in run J, and a single feed buffer drove up to 181 um of wire, whose delay the placement and global-route estimates put 100 ps apart. With the repeaters and the grid now in the flow, the two estimates of every SRAM's lead agreed within 30 ps in run J.

The tree stage sizes the delay chains on the placement estimate in three timing updates. The first adds one delay buffer to every chain whose pin is more than 8 ps ahead of its target, the second reads that buffer's delay and adds as many more as the rest of the gap needs, and the third reads the result. In run K (the section Run K: the committed flow by make of the run J record) the SRAM clock pins then led their neighbors by 14.4 to 39.5 ps on that estimate.

After routing and extraction every SRAM clock pin must lead the mean arrival of its neighbors by 15 to 45 ps at SS and by 5 to 45 ps at FF, with each arrival taken midway between early and late. The flow holds the SS window (``macro_clock_window``), and the clock report of the hand-off checks both corners. The SRAM clock pins are meant to be the earliest sinks of the core clock (lane 1's was the earliest in run I), so with a lead of 45 ps the core clock's skew stays within 80 ps as long as no register arrives more than 35 ps after the mean of an SRAM's neighbors. The lower bound keeps hold on the write data. In run I, whose chains were sized on the placement estimate alone, lane 1's SRAM clock pin came out 42 to 68 ps ahead of its neighboring flops after extraction, and bank 1's level with them (-3.4 to +6.8 ps), where eight of its write-data pins missed hold at FF by up to 2.5 ps. On run N's final database the skew at SS was 80.6 ps, between a merger write-data register (earliest) and a manager bank-write-enable register (latest), so the SRAM pins were not the extremes. The ECO stage therefore reads the skew over the registers and SRAM clock pins at SS from the extracted wires and, while it exceeds 74 ps, moves the leaf buffers of the sinks at one end by threshold flavor, RVT for the earliest or SLVT for the latest, whichever end needs fewer buffers, in up to four rounds. The swaps keep every wire. A sink on an SRAM chain's driver or behind a clock gate's output is not moved this way.

Global routing sets the leads on its own estimate, before its repairs, and reports them after. In run J, before the feeds had repeaters, that estimate put six SRAMs 13 to 90 ps late where the tree stage had them 19 to 42 ps early, and with the chains shortened from it, hold repair found 2,482 endpoints under its 12 ps margin. With the repeaters (run L, the run record Run L: the grid's rail vias, the router's memory and the ECO stage) every lead on the global-route estimate was within 7.3 ps of the extraction, and the extraction put every SRAM 0 to 7.3 ps later. The global-route stage therefore retunes a chain whose lead lies below 22 ps (the window's 15 ps plus 7 ps for that shift) or above 45 ps, aiming at 35 ps, and the ECO stage reads the leads again from the extracted wires with the window itself and an aim of 30 ps. A chain that is retuned gains or loses ``round((lead - aim) / d)`` delay buffers ahead of its driver, where ``d`` is the delay of the chain's last delay buffer read off the arrivals (at least 5 ps, and 18 ps for a chain without a delay buffer). Only delay buffers are removed, and the feed and its repeaters stay. New buffers are legalized and routed with the stage's other changes, and the leads are next measured by the clock report. Run M is the first run with the retune at global routing.

After extraction in run M, 8 of the 14 leads came out 7 to 14 ps below the global-route estimate, and banks 4 and 5 fell to 9.9 and 13.7 ps, under the window. The ECO stage removed one delay buffer from each, and those two edits and two stronger slew drivers cost a routing pass of about 80 minutes over the whole die. The ECO stage therefore moves a lead that has left the window by the threshold flavor of the chain's cells first, since the kit's flavors share their layout and a swap keeps every wire. A late pin gets SLVT cells and an early one RVT cells, one at a time from the driver back to the feed, until the lead lies 5 ps inside the window or the chain has no cell left to swap. Only a lead that is still outside then gains or loses delay buffers. On run M's routed database two swaps took bank 4 from 9.9 to 22.5 ps and one took bank 5 from 13.7 to 22.6 ps, and the stage finished in 18 minutes without routing (the run record Runs M and N: threshold-swap ECO, SRAM leads at global routing, and a denser grid).

On main's RTL the routed tree came out far from its estimates (run S): lane 0's SRAM feed ran 182 um round the south of the bank cluster for 54 um between its cells, a branch buffer east of bank 7 drove its leaves in the channel between banks 2 and 3 over 161 um of wire, and 313 registers stood over the 350 ps insertion delay. Over the banks the clock's layers carry the macro grid's dense M5 straps and its vias to M6, which the router goes round. The ECO stage therefore starts with a clock session of two rounds, each on the extraction of the database before it (run T, the run record Run T: the clock edits and held routing of the ECO stage on run S's layout):

- an SRAM whose lead is under the window and whose feed wire is more than 2.5 times its pins' span moves its feed buffer beside another tap, found as the tree stage finds one but only where an L-shaped path from the tap to the feed's load passes no macro and its halo;
- a branch buffer whose output wire is such a detour, or whose loads have their middle more than 30 um away while registers below it are over 345 ps, moves with its dummy loads to the middle of its loads;
- a register on a branch net (one that also drives clock buffers) that sees the edge 25 ps before the median register moves to the nearest leaf buffer on that net.

The edited nets are routed with every other wire held and extracted. The timing sessions then bring the registers still over 345 ps forward by threshold flavor, their leaf buffers first and then the buffers above them up to the clock gates, and set the SRAM leads after that, taking in leads within 2 ps of the window's edges. In run T this gave a skew of 56.7 ps and an insertion delay of 344.2 ps at SS, and leads of 18.2 to 39.0 ps. Copies of a branch buffer beside its far loads were tried and dropped: their input wires loaded the branch buffer's parent and made its other branches later.

``clk_axi`` has its own tree. BUFx4 delay buffers are inserted at its root until its mean register arrival at SS is no more than 5 ps below that of ``clk``, so that the paths between the clocks see little skew. The first buffer also takes the wire to the root, so the delay of the second sets how many follow. In run E (the run record First pass through the clock tree and routing) six buffers brought the mean arrival to 359.6 ps against 344.8 ps for ``clk``, and in run I the clock report read an insertion delay of 318.8 ps and a skew of 10.6 ps on ``clk_axi``, against 326.8 ps of insertion delay on ``clk``. The constraints are read again after the tree is built, so that the port budgets count from the built tree's mean arrival.

Scan
----

Every register is a scan flip-flop (SDFH, whose only output is inverted, so each stage inverts the shifted data). After global placement the flops of each clock domain are cut west to east into stripes of equal count, 11 for ``clk`` and 1 for ``clk_axi``, and each chain runs down the west half of its stripe and back up the east half, from ``scan_in[i]`` to ``scan_out[i]`` on the north edge. No chain ends on a reset pipeline stage. The clock gates take ``scan_en`` on their test pin, so every register shifts. Hold on the shift paths is repaired together with the functional paths, with ``scan_en`` left free in the flow. On the routed database the ECO stage also reads hold in the scan shift mode itself, in a session of its own with the shift constraints and the clock gates' test pins left unknown to the timer (as sign-off times the registers behind the gates). That session read run N's routed database at -4.2 ps, where sign-off read -4.0 ps, and it holds a margin of 1 ps: with 2 ps, run O's third ECO attempt put a hold buffer on a path that it read at +1.3 ps, and that buffer's routing pass ended on the router's error (the run record Run O). It mends a path under the margin by threshold swaps first: its combinational cells go one flavor slower, and where none is left, its launching register does, or, on a path from a port, the leaf buffer of its capturing register goes to SLVT, which brings that register's clock earlier. Only what the swaps leave gets hold buffers, which are legalized in that session and routed by the ECO session with its own edits. Setup in the shift mode has the 10 ns shift period, so the functional session that follows answers for the setup of every path through a cell slowed here. Sign-off read run N's ECO result at -4.0 ps in this mode, on the paths from ``scan_in[10]`` and ``scan_in[1]`` to the first register of their chains, which the ECO had read only in the functional mode with ``scan_en`` held at 0, where those paths are not timed.

Floorplan
---------

The block is a 3:2 rectangle with its long edge south. All 500 signal pins of the three streams sit on the south edge in the order of the interface document, and the 31 clock, reset, interrupt and test pins are centered on the north edge. The core is sized so that standard cells, taps and macros fill 54% of it at the start of placement. At ``LANES = 4`` the block holds 14 macros, which are placed as follows. Coordinates are those of the lower left corner in the core, whose own lower left corner lies at (2.16, 2.16) um in the die, before the macro pins are snapped to the track grid.

=================  ==================  ============  ===========  ==========================  ==========
macro              master              size (um)     orientation  lower left (um)             pins face
=================  ==================  ============  ===========  ==========================  ==========
lane 0 SRAM        fakeram7_64x256     33.25 x 46.8  MY           0, 101.12                   east
lane 1 SRAM        fakeram7_64x256     33.25 x 46.8  MY           0, 151.92                   east
lane 2 SRAM        fakeram7_64x256     33.25 x 46.8  R0           266.99, 101.12              west
lane 3 SRAM        fakeram7_64x256     33.25 x 46.8  R0           266.99, 151.92              west
banks 0 and 4      fakeregfile_128x64  8.36 x 33.6   MY           90.68, 161.12 and 123.52    east
banks 1 and 5      fakeregfile_128x64  8.36 x 33.6   R0           113.04, 161.12 and 123.52   west
banks 2 and 6      fakeregfile_128x64  8.36 x 33.6   MY           125.40, 161.12 and 123.52   east
banks 3 and 7      fakeregfile_128x64  8.36 x 33.6   R0           147.76, 161.12 and 123.52   west
merger SRAM 0      fakeram_256x128     16.72 x 84.0  MY           173.55, 24.00               east
merger SRAM 1      fakeram_256x128     16.72 x 84.0  R0           206.27, 24.00               west
=================  ==================  ============  ===========  ==========================  ==========

Every macro has its pins on its west edge as drawn, so a macro that is mirrored (MY) faces east. No macro is rotated by 90 degrees, because the fin direction of the cells inside must stay that of the die, and the flow accepts R0, MX, MY and R180 only. Each macro keeps a halo of 2 um on each side, in which no row and no standard cell is placed, so the macros stand at least 4 um apart.

The lane SRAMs stand in a west and an east column against the core edges, from the north edge down, with their pins toward the center. Lanes 0 and 1 are in the west column and lanes 2 and 3 in the east, the higher lane of each column at the top. A column's pitch is the SRAM height and two halos, 46.8 + 4 = 50.8 um, so the two SRAMs of a column take the north 97.6 um of the core and leave the 101.12 um below them to standard cells. The east column starts at 300.24 - 33.25 = 266.99 um. A column holds up to three lane SRAMs. A seventh and an eighth would stand along the north edge next to the columns, with the banks one SRAM height lower.

The two merger SRAMs stand upright on the south strip east of the center, 24 um (``merger_floor``) above the core's south edge, near the formatter and the shot pins. Their pins face each other across a 16 um channel (``merger_gap``) that holds the merger's logic. The east one ends a 40 um channel (``merger_channel``) and two halos west of the east column, at 266.99 - 4 - 40 = 222.99 um, and the west one starts 2 * 16.72 + 16 = 49.44 um further west, at 173.55 um. They reach 108 um and leave the upper east to the logic of lanes 2 and 3. In run H (the run record Run H: the frozen RTL through detailed routing) they stood level with the lower lane SRAMs, which left lane 3's logic a 24 um channel, and that lane set the worst setup path at every stage after placement. Run I (the run record Run I: merger SRAMs on the south strip) took four placements of the merger SRAMs to the clock tree from the same synthesis.

=========================================  ===================  ========================
merger SRAMs                               WNS after placement  WNS after the clock tree
=========================================  ===================  ========================
level with the columns, 20 um (run H)      -7.2 ps              -67.6 ps
on the strip, 20 um from the east column   -25.9 ps             -17.5 ps
on the strip, 40 um from the east column   -33.0 ps             -1.9 ps
on the strip, 55 um from the east column   -209.7 ps            -103.5 ps
=========================================  ===================  ========================

With the 40 um channel every lane's logic sat beside its SRAM, and the flow keeps it.

The eight banks stand in four facing pairs, two pairs a row and two rows, in the upper middle. In each pair the even bank is mirrored and the odd one is not, so their pins face each other across a 14 um channel (``bank_gap``) that holds the manager's logic of that pair. A pair is 2 * 8.36 + 14 = 30.72 um wide, and with two halos between the pairs the group is 2 * 30.72 + 4 = 65.44 um wide and 2 * 33.6 + 4 = 71.2 um tall. Its top stands two halos below the core's north edge, at 194.72 um. It is centered between a point 40 um (``lane_channel``) east of the west column and its halos, at 33.25 + 4 + 40 = 77.25 um, and the west merger SRAM less two halos, at 169.55 um, which puts it at 90.68 to 156.12 um. The room between the west column and the banks, at least 40 um, holds the logic of lanes 0 and 1.

Below the lane columns the core holds standard cells only, apart from the merger SRAMs, and placement puts the ungated registers of the ingest and the formatter there and in the center (run J, the run record Run J: SRAM mesh, SLVT repair and retuned SRAM clocks).

The outline follows from synthesis. In run G (the run record First pass through the clock tree and routing) the frozen RTL synthesizes to 170,139 cells (17,269 flip-flops) with 20,729 um2 of cell area, the taps take 217 um2, and the 14 macros take 11,280 um2 (4 * 33.25 * 46.8 + 8 * 8.36 * 33.6 + 2 * 16.72 * 84.0). At 54% these need 59,680 um2 of core. With a margin of 2.16 um the die is 3:2 when a core of height ``h`` is ``1.5 * h + 2.16`` wide, so ``h * (1.5 * h + 2.16) = 59,680`` gives ``h = 198.74`` um, which rounds to 736 rows of 0.27 um (198.72 um). The die is then 203.04 um tall and 304.56 um wide (61,838 um2), and the core 300.24 um wide (5,560 sites of 0.054 um) with 59,664 um2, which run G fills to 54.01%. The floorplan derives the outline again from every synthesis and stops when the utilization lies more than 0.5 points from 54%. Runs I and J, whose synthesis maps arrays to flops word by word (171,042 cells and 0.13% more cell area), give the same outline at 54.07%.

The design is about three times the 50,000 cells of the plan's estimate (197,519 cells at six lanes in run S1, the run record Trial synthesis and the lane count), so ``LANES`` is set to 4, the lowest value of its range of 4 to 8 and the one nearest 50,000 cells. A lane maps to about 25,700 cells in that record, mostly its two 48-bit forward-difference engines, the registered record, the slot, link and request tables and the divider.

Power grid
----------

The block is fed over its M9 straps, which are its supply pins. The top level's mesh and bumps join them along their length, and sign-off computes the block's own static drop from those pins down. That drop must stay within 2% of the supply on each rail. The top level's drop down to the M9 straps adds to it and is counted in the ASIC's own budget. The SRAMs are estimated at 3 mW for each 128x64 bank and 5 mW for each wider SRAM, 54 mW in all at ``LANES = 4``.

=====  ======================  ===========  ===========  ============================
layer  use                     width (um)   pitch (um)   direction
=====  ======================  ===========  ===========  ============================
M1     cell rails              0.018        0.54         east to west, every row edge
V1     one cut, M1 to M2 rail               1.08         along every rail
M2     cell rails              0.018        0.54         east to west, over M1
M5     straps                  0.12         2.7          north to south
M6     straps                  0.288        5.4          east to west
M7     straps                  0.544        10.0         north to south
M8     mesh                    1.6          10.0         east to west
M9     mesh and supply pins    1.6          10.0         north to south
=====  ======================  ===========  ===========  ============================

Each SRAM has M5 straps of its own at a 1.08 um pitch on its M4 supply pins. A bank draws 4.3 mA from 8.36 by 33.6 um. With M5 at 5.4 um over the macros and M7 at 20 um, its current reached M8 through two M5 straps, six M6 pieces and the nearest M7 strap up to 10 um away, and bank 1 dropped 3.48% on VDD and 3.81% on VSS in the sign-off run on run I (the run record Run I: merger SRAMs on the south strip). A static analysis of run J's placement (the run record Run J: SRAM mesh, SLVT repair and retuned SRAM clocks) with the same macro powers gave 23.7 and 25.8 mV at bank 1 with that grid and 10.3 and 10.1 mV (1.5% of 0.7 V) with the dense M5 over the macros and M7 at 10 um. A mesh over the macros alone (M5 at 1.08 um, M6 at 2.7 um and M7 at 5.0 um, with the core pitches of run I) gave 8.7 and 9.0 mV, but it took the clock layers over the banks. The clock feeds that crossed the banks then ran late on the global-route estimate, and lane 0's and bank 4's leads fell 101 and 47 ps behind those of the tree stage. M7 at 10 um takes 15% of its tracks, and signals used 6% of M7 at global routing in run J. The vias above M6 keep a 78 nm cut pitch on V6 and V7 and 114 nm on V8, which the kit's default arrays break.

In the sign-off run on run L (the run record Run L: the grid's rail vias, the router's memory and the ECO stage), with M5 at 5.4 um and M8 and M9 at 20 um, the drop was 20.3 mV on VDD and 20.1 mV on VSS (2.9%), at the standard cells in the channels between the banks of a pair. Sign-off puts the specification's macro power on top of each macro's Liberty power, so a bank draws 8.8 mW (12.6 mA) rather than the 3 mW of the estimate, and the eight banks draw about 100 mA from 65 by 71 um. In a channel the rails of a row reached their only M5 strap over up to 4 um of M1 and M2, whose 70 and 46 ohm/um in parallel come to about 28 ohm/um, and the SRAM clock chains' buffers sit at the far side of the channel, next to the bank's pins. A drop study on run L's routed database with the same power per instance (``flow/check/ir_study.tcl``, which rebuilds a grid variant and reproduced sign-off's 20.3 mV as built) gave 16.5 mV with M8 and M9 at 10 um, since the M7 and M8 legs then carry the bank current half as far, and 6.6 and 6.7 mV (0.94 and 0.95%) on VDD and VSS with M5 at 2.7 um as well, at bank 2's pins. M8 and M9 carry no signal, and M5 at 2.7 um takes about 14% of its tracks, against 7% at 5.4 um and 30% used by signals at global routing in run L. Run N is the first run with this grid.

The M1 and M2 rails are joined by one V1 cut every 1.08 um. The grid generator's stock array puts a cut every 36 nm along each rail, close to five million cuts on this floorplan, and the detailed router holds every cut as a fixed shape in each routing clip that contains it. At 1.08 um there are about 156,000. Runs I to K were built with the stock array, so the static analyses above rest on it.

The wider cut pitch leaves the drop unchanged at the scale of the limit. In the sign-off run on run I the block drew 161.6 mW at the typical corner (0.7 V) with the workload's activity. Less the 54 mW of the SRAM estimate, the standard cells drew about 107.6 mW, which is 154 mA on each supply net. A net has a rail every 0.54 um, and the rows that the macros and their halos leave give it about 84,000 um of rail, so the cells draw about 1.8 uA per um of rail. A cut then carries about 2 uA, which drops 0.03 mV across the 17 ohm of a V1 cut. Between two cuts the M1 rail (70 ohm/um at 0.018 um) drops at most ``i * r * p**2 / 8 = 1.8 uA/um * 70 ohm/um * (1.08 um)**2 / 8``, which is 0.02 mV. Together these are under 0.4% of the 14 mV that the limit allows at 0.7 V.

RTL freeze
----------

The RTL is frozen at commit 59591f2, which merged the second round of timing fixes and was placed as run G. Its outline is a die of 304.56 by 203.04 um (61,838 um2) with a core of 300.24 by 198.72 um at 54.01% starting utilization, and the die area stands in the sign-off limits as a goal of at most 61,838 um2.

Releases 1.0 and 1.1 carry the frozen RTL. The RTL changed after them at commit 5277004, which mends the faults of the design review's cases 21 to 23 in the RTL, and the design is rebuilt from it with the same outline. A change to the RTL after freeze needs a reason from a report, a review or a failing test, which its commit names. After release, a change that is asked for as an ECO leaves the released RTL and scripts as they are, so that make still rebuilds the released database. The ECO is then a script on that database, with any RTL or test change as a patch in ``eco/`` that make applies to a copy, and it has its own sign-off configuration with the same limits, a ``[frozen]`` table and its own targets. The ECO stage of the flow, which repairs timing on the routed database and sets the SRAM clock leads, belongs to every build and is not such an ECO.

Hold-margin ECO
---------------

The flow's ECO stage holds a margin of 1 ps, and release 1.0 holds +1.4 ps of hold at FF in both modes. The sign-off command's notes on closing (asap7, at 20,000 cells and more) read hold inside a block 4 to 6 ps worse in flat timing at the top than in the block alone, so the ASIC's flat timing would read the block's worst paths negative. The hold-margin ECO therefore takes the final database (in release 1.1, release 1.0's) to a hold slack of at least 6 ps in both modes at SS, TT and FF on sign-off's extraction, with the constraints' driving cell. Its own sign-off configuration (``signoff/pspg_hold_margin.toml``) includes the same limits file and holds that figure as a goal (``hold_slack_ns`` at least 0.006), and its ``[frozen]`` table starts from the release database.

The ECO may change threshold flavors of standard cells, add hold buffers, route the nets that those buffers cut, and remove and place again the fill of the rows where the buffers stand. A flavor swap keeps the cell's layout, place and wires, because the kit's three flavors of a cell differ only in their implant layers. A hold buffer splits one net into two, so only those nets lose their wires. The ECO may not move or remove any other cell, change any logic beyond sizes and buffers, or touch ports, pins, pin order, outline or any other wire, and the ``[frozen]`` table keeps ports, pins, pin order, outline, logic and placement. The table needs no exception: the fill, whose cells give way to the buffers and are placed again in the final session, is not counted by the frozen placement (an exception for ``FILLER_*`` in the first sign-off run of the ECO matched no change and failed the check, run Q). Every cell of the start database is locked while the new cells are legalized, also one whose net a new buffer cut.

The ECO runs one session a mode, scan shift first and the functional mode second, each with the three corners loaded and the release's extraction read for every wire that it keeps. A session holds 7 ps, the goal plus 1 ps, on its own figures, which read the release database 0.2 ps below sign-off's. On each path under that margin the combinational cells go one flavor slower where their output keeps 25 ps of setup slack. Where none is left, the launching register goes one flavor slower, or on a path from a port the capturing register's leaf buffer goes to SLVT. Setup swaps to SLVT then restore a 5 ps setup margin on the paths of the registers moved, and ``repair_timing -hold`` puts hold buffers on what the swaps leave. The new cells are legalized with every other cell locked.

The nets that the edits left without a wire are routed in a session of their own, with every other routed net held: its shapes become special wiring of its own net, which the global and detailed routers read as fixed, and its wire is detached and kept in the block until routing ends, when it is attached again unchanged. Detailed routing of the whole database in place, as the release's ECO stage does, loads every routed net into every routing clip, and it reached 41 GB on 8 threads a fifth into its first iteration (the run record Run O). Held this way, the 15 nets of the ECO routed in 141 s at a peak of 5.3 GB on 4 threads (run Q). The router's memory grows with the nets that it routes and with its threads, so the pass runs on 4 threads (``ECO_ROUTE_THREADS``). A routing attempt that ends with router markers releases every held net that a marker names, and one that stops on a pin without access (DRT-1231) releases the held nets within 1 um of that pin. The session then starts again, with the released nets routed from new guides with the others, up to ``eco_route_attempts`` attempts; a second global routing within one session missed the pins of a net that had been held. A net that the router broke (DRT-0206) is one that it routes, and the next attempt routes it afresh. A pass that still ends with markers is kept, and sign-off's routing check judges it.

The detailed router reads special wiring for metal spacing but misses corner spacing against it, so a held pass can leave corner-to-corner errors of 18 nm where the rule asks 20 nm between a net that it routed and a held net, which its own report does not show (run U: 5 such markers after the main ECO stage's first timing pass). Every held net with a shape within 1 um of a guide of a net to route is therefore given back to the detailed router as a regular wire of the FIXED type, which it keeps and checks as its own, and the session stops if the router changed such a wire. In a trial on run U's database, 20 nets with 5,371 such neighbours routed with 264 router violations after the first iteration and none after the sixth, in 25 minutes at 16.1 GB on 4 threads, and a fresh check found no corner-spacing error on them. In run V every held pass of both ECOs routed so in one attempt with no router marker (the main stage's fresh checks found no pair; the hold-margin ECO's pass has no such check after it), in 10 to 22 minutes at 14.1 to 30.0 GB (the largest, 63 nets with 16,639 FIXED neighbours, on 8 threads), and sign-off found no corner-spacing error. Holding every net that way did not fit the machine. After each pass of the main ECO stage the router's checker reads the saved database afresh, and a marker between a routed net and another net sends the pass round again with that net routed too, up to four attempts, the last of which only reports.

Timing budgets
--------------

The period is 941.2 ps. Setup has 28 ps of uncertainty and hold 8 ps, with 5% derating on cells and nets, at SS 0.63 V 100 C for setup and at SS and FF for hold. The SRAMs have a typical view only and are derated by 10%. A read gives data about 240 ps after the clock pin, and a write needs about 55 ps of setup. With a scan flip-flop's 100 ps clock-to-output and 40 ps setup, 7 ps of derated capture clock and 30 ps of local skew, a register-to-register path has ``(941 - 28 - 40 - 7 - 30) / 1.05 - 100 = 696`` ps of logic, and a path from an SRAM read to a register about 560 ps.

===============================  ======  =========================================
interface                        budget  left inside the block
===============================  ======  =========================================
edge stream in, edge_in_ready    376 ps  537 ps from the pin to the first register
shot stream out, shot_out_ready  423 ps  490 ps from the last register to the pin
register bus and irq             941 ps  913 ps of the 1,882 ps period
other ports in functional mode   376 ps
every port in scan shift         4 ns    of 10 ns
===============================  ======  =========================================

Synthesis maps the logic to LVT and RVT cells, with the flops, ties and buffers in LVT. SLVT cells are left to the timing repair from placement on, which swaps a cell to SLVT only on a failing path, so the flavor ends up on the critical cones of the lanes, the manager and the merger. At most 25% of the standard cells may be SLVT, which the project's threshold-voltage check counts on the routed database. On the routed database the ECO stage swaps the combinational cells of the worst path to SLVT, path by path, until setup holds a 5 ps margin, and leaves a cell as it is where its output has less than 15 ps of hold slack. A swap keeps the cell's layout and wires, so these swaps need no routing. Hold on the routed database is mended by threshold swaps first as well: on each path under the ECO stage's 1 ps hold margin (its hold figures stood within 0.2 ps of sign-off's on runs M and N) the combinational cells go one flavor slower (SLVT to LVT, LVT to RVT) where their output keeps 25 ps of setup slack, in up to six rounds; a path with no such cell left slows its launching register by a flavor or, from a port, moves its capturing register's leaf buffer to SLVT, and the setup swaps then run again. Only what the swaps leave gets hold buffers, which need a routing pass. This session reads hold with ``scan_en`` at 0, as sign-off reads the functional mode, and the shift paths are held by the scan-shift session (see Scan). A path from or to a port is held to the margin plus the distance of the port budgets' reference register from the mean clock arrival at either corner, since the stage loads both corners and sign-off one at a time.
