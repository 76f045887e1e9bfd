Routing markers of the first pass
=================================

The first detailed-routing pass of ``flow-full`` left 31,875 violations,
19,916 of them on M2 (end-of-line keep-out 10,281, recheck 5,467, shorts
1,900).
Its marker report (29,779 entries, cut at 10,000 a type) was binned in
5 um tiles against the floorplan, the cells and pins under each marker,
the local density and the global-route guides in ``grt.odb``.
The later passes were not run, so which markers they would have cleared
is not known.

Where and under what
--------------------

Almost every M2 keep-out marker (97%) has a cell's M1 pin within
0.05 um, and only 1% touch pins of two cells.
Markers at abutting cells are no more frequent than abutment itself (55%
of the markers against 60.7% of the cells), and local density does not
go with the count (rank correlation -0.13).
The rate follows the cell type:

.. table:: M2 keep-out, end-of-line and short markers by master

   ==========  =========  =======  ============  ======
   master      instances  markers  per instance  inputs
   ==========  =========  =======  ============  ======
   AO221x1     1,897      3,932    2.07          5
   AO222x2     574        586      1.02          6
   AO32x1      764        591      0.77          5
   OA22x2      1,678      662      0.39          4
   OA211x2     2,011      768      0.38          4
   AO21x1      9,461      1,125    0.12          3
   SDFHx1      12,162     791      0.07          3
   ==========  =========  =======  ============  ======

The five- and six-input AO cells put their input pins, 0.094 um tall, on
54 nm steps within three M2 tracks, which leaves no room for five M2 line
ends.
The six types above are 4.9% of the cells but carry 55% of these
markers, and the crossbar and the bank channels, where they gather (34%
to 45% of the cells in the crossbar and the tier gap), looked worst for
that reason.
Global-route usage goes with the markers only through the same cells: in
tiles above 0.8 of M2 capacity, 54 markers a tile sat at those cells and
5 elsewhere.
The M3 spacing markers and shorts lie in the x-band of the M5 straps,
at the M2 to M5 supply via stacks; fill and tap cells carry none.

Fix
---

``AO221``, ``AO222`` and ``AO32`` were added to the cells that synthesis
and repair may not use.
The next synthesis (with the kept registered copies) came to 130,294
cells against 127,933 with the kept copies alone, and 16,813 um2 of cells
against 16,655 um2.
A padding of one site on each side was added to every legalization; on
``grt.odb`` it placed every cell with an average move of 0.1 um and a
largest of 13.6 um, and no cell then touched a neighbour, against 60.7%
before.
The markers suggest that padding is a minor lever, and its effect on the
router was not measured apart.
The fill went after detailed routing, where it no longer adds to the
router's memory.
