gds-repeat-1: every level's GDS streamed without time stamps
=============================================================

The stream step merges a level's final DEF with the kit's cell GDS, and at a top with the
slice's GDS, through ORFS's ``util/def2stream.py`` in KLayout. That script writes the result with
the writer's default options, which put the time of writing into the library header and into
every structure (the BGNLIB and BGNSTR records). A level streamed again from the same DEF
therefore got a new file digest. A top's levels check in sign-off asks for a slice run that
judged that very GDS, so every new stream of a slice meant repeating the slice's whole and
release runs before the top's (``runs/grade900-signoff.rst``).

Two streams of ``acu_slice`` with the recipe as it was, a few seconds apart, show it. With the
dates of the BGNLIB and BGNSTR records set to zero, both streams and the released file give the
same digest:

================  ==================  =================
file              SHA-256             dates set to zero
================  ==================  =================
stream 1          293299054b62720f    d6b05510a76cb9d0
stream 2          e1392b2023c64ba8    d6b05510a76cb9d0
released GDS      18722ade8c844180    d6b05510a76cb9d0
================  ==================  =================

Change
------

``def2stream.py`` calls the writer with its defaults and takes no option for it, so we give the
option in a step of our own. The ``stream`` macro in ``tools/flow.mk`` now has ``def2stream.py``
write ``merged.gds`` in the level's folder, and a second session of the same KLayout binary runs
``flow/clear_timestamps.py`` on it. The script reads ``merged.gds`` and writes ``final.gds`` with
``SaveLayoutOptions.gds2_write_timestamps = False``, which writes zero for every date. It keeps
the library name that it read (``LIB``), the database unit comes from the file (0.00025 um), and
every other writer option keeps the default that ``def2stream.py`` uses. Neither file holds a
context cell. The new file is written under a temporary name and renamed, and ``merged.gds`` is
then removed, so a failed step leaves no ``final.gds`` that make would take as built.

The re-save keeps every cell and every element (boundary, path, text, reference) of the merged
file, but not their order. The writer still lists the cells bottom-up with the top cell last,
though in another order, and in a few of the kit's cells and vias (11 in ``acu_slice``, 23 in
``acu_top``) it writes some elements in another order. A second re-save of its own output
changes the order again, which is why the step reads the merge from a file of its own and runs
once in every stream.

All four GDS rules of the Makefile (slice, top, revised slice, revised top) stream through the
macro, and with ``GRADE=900`` they read and write the grade's folders, so ``acu_top_900`` merges
``acu_slice_900``'s GDS and ``acu_top_eco_900`` merges ``acu_slice_eco_900``'s. ``make digests``
prints the SHA-256 of ``final.def`` and ``final.gds`` for every level built, of both grades.

Run
---

We set up a scratch build folder with the repository's Makefile and scripts and, as hard links
used read only, the final DEFs and slice LEFs of the eight levels (release 1.0's four and the
900 MHz grade's four). Each level was streamed through its own Makefile rule, with the final
databases marked as built (``make -o``), slices before tops. The whole set was streamed twice in
two separate folders, each top merging the slice GDS of its own folder, and ``make digests`` gave
the digests below. The last two columns compare the new GDS with the released one.

=================  ================  ================  ================  =========  ======  =========
level              final DEF         GDS, stream 1     GDS, stream 2     identical  shapes  bytes
=================  ================  ================  ================  =========  ======  =========
acu_slice          9e6e1d9c74646bae  b40e985c09a9186c  b40e985c09a9186c  yes        same    different
acu_slice_eco      d49d66a18d2d8546  db8f3f4157b63f0c  db8f3f4157b63f0c  yes        same    different
acu_top            118fcc52b87ced5b  fef3980340c517a3  fef3980340c517a3  yes        same    different
acu_top_eco        118fcc52b87ced5b  72260e811708dbf7  72260e811708dbf7  yes        same    different
acu_slice_900      61ad6fb07453b8f3  13f9320b4442dcf8  13f9320b4442dcf8  yes        same    different
acu_slice_eco_900  240841546ac85055  de658fc40adb4d5c  de658fc40adb4d5c  yes        same    different
acu_top_900        373a7546b9c303d9  8159a7bea80ff012  8159a7bea80ff012  yes        same    different
acu_top_eco_900    373a7546b9c303d9  47fad7efced8a0f8  47fad7efced8a0f8  yes        same    different
=================  ================  ================  ================  =========  ======  =========

Every new file has the size of the released one. The released files and what the comparison
covered:

=================  ================  =====  ======  =========  =========
level              released GDS      cells  layers  shapes     elements
=================  ================  =====  ======  =========  =========
acu_slice          18722ade8c844180  209    30      318,839    675,437
acu_slice_eco      f21596f8df0fc34a  209    30      320,103    678,061
acu_top            69161ed8c0b1637d  282    45      1,656,738  3,615,429
acu_top_eco        3d2406fc3cdc56a0  282    45      1,658,002  3,618,053
acu_slice_900      08efeecdb5d6df29  238    30      320,463    674,891
acu_slice_eco_900  e8a8f21baeb30389  238    30      321,593    677,219
acu_top_900        fa9da47fcaac2201  300    45      1,685,436  3,679,134
acu_top_eco_900    9da86a52986e0f3c  300    45      1,686,566  3,681,462
=================  ================  =====  ======  =========  =========

Cells and shapes are counted as KLayout holds them, each cell once (the cells include the two
register files, which are empty). Elements are the GDS elements in the file.

Shapes were compared with KLayout's ``LayoutDiff`` (Python module 0.30.12) with the Verbose flag
alone, which reports each difference, and none that ignores anything. It pairs the cells by name and compares the database unit, the layer list, and
in every cell each instance and each box, polygon, path and text on every layer, with their
properties. Cells that match one for one give the same flattened layout too. As a check on the
file itself, we compared each cell's elements as a multiset of GDS records and the HEADER,
LIBNAME and UNITS records byte for byte. Every level passed both, for instance::

    layoutdiff: SAME cells 282 / 282 layers 45 / 45 shapes 1656738 dbu 0.00025 / 0.00025 {}

Both comparisons failed on two altered copies of the new ``acu_slice`` GDS:

- one M1 power path (VDD) taken out of the top cell, which ``LayoutDiff`` reported as one path
  in the first layout only, and the element check as a difference in ``acu_slice``;
- one M1 polygon of ``INVx1_ASAP7_75t_R`` moved by one database unit, reported as one polygon in
  each layout only, and as a difference in ``INVx1_ASAP7_75t_R``.

The two comparisons were scripts written for this run and are not kept in the repository.

Times
-----

Each time is the whole make rule (technology file, merge and re-save), one level at a time.

=================  ========  ========
level              stream 1  stream 2
=================  ========  ========
acu_slice          8.1 s     11.4 s
acu_slice_eco      8.0 s     10.5 s
acu_top            27.8 s    30.9 s
acu_top_eco        32.8 s    33.5 s
acu_slice_900      8.4 s     8.6 s
acu_slice_eco_900  8.0 s     9.5 s
acu_top_900        31.1 s    33.5 s
acu_top_eco_900    31.6 s    29.7 s
=================  ========  ========

The re-save alone took 3.5 to 3.8 s on a slice and 9.3 to 9.5 s on a top, with a peak of about
0.45 GB and 0.8 GB. The recipe as it was took 4.4 and 5.0 s on ``acu_slice`` and 22.9 s on
``acu_top``.

Not run
-------

- No sign-off run judged the new files. The first build with this recipe gives every level a new
  GDS digest, so the slices' whole runs must be repeated once, before the tops' runs, for a top's
  levels check to pass on them. Later streams from the same DEF keep the digest.
- No layout was rebuilt. The streams read the released DEFs as they stand, and neither
  ``make signoff`` nor ``make handoff`` was run, so the hand-off's GDS copies still carry their
  time stamps.
- Only KLayout 0.30.8 (the binary) wrote the files. We did not try whether another version
  writes the same bytes.
- The generated technology files differ from the released ones only in the depth of the relative
  paths to the kit's LEFs, because the scratch folder lies deeper.
