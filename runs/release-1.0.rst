Release 1.0
===========

Release 1.0 is commit c8658fa. It was cut by one ``make release`` in a fresh
clone of that commit, with ``build/`` as a plain folder, an empty environment and an empty HOME,
on the 15-core machine with nothing else running. The run took 64 minutes: both levels were
synthesized and laid out to GDS, the tile was signed off beside the top's layout (11 minutes),
the top on twelve cores (45 minutes), and then the project's own checks ran and the hand-off
views were written and read back.

Both levels passed the sign-off command's release bars, under which nothing may be pending.
The pending list is empty, and the record check held every main figure to ``runs/signoff.csv``
of run make-signoff-3::

   signoff 1.6d: mlse_tile (block, asap7)
   PASS  drc          3 of 3 items passed, 680 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
         note: 10319 markers lie in 7 rules that stock blocks break too, and are not judged
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff 1.6d: mlse_top (block, asap7)
   PASS  ir           2 of 2 items passed, 1820 s
         note: static, with ideal supplies: VDD at the 816 points of power.sources; VSS at the 833 points of power.sources
   PASS  drc          3 of 3 items passed, 2688 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 135776 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed::

   check_floorplan: tile passed
   check_floorplan: top passed
   reset-x rtl top: pass
   reset-x rtl tile: pass
   reset-x netlist top: pass
   reset-x netlist tile: pass
   CELL MIX PASS  (tile, top)
   scan shift tile: pass
   scan shift top: pass
   flat timing setup SS func: pass, worst slack 45.9 ps
   flat timing hold FF func: pass, worst slack 7.8 ps
   flat timing setup SS shift: pass, worst slack 998.0 ps
   flat timing hold FF shift: pass, worst slack 7.8 ps
   clock levels: pass at every corner
   IR SPLIT PASS
   handoff read-back: 16 passed, 0 failed

The layout is the one of make-signoff-3, built from commit a2922d3, which differs from c8658fa
only in documents and run records. Every figure of both sign-off reports is equal in the two
runs, apart from the time the RTL simulation took, and so is every figure of the integration
notes, which were read from both builds by the same script. The top's GDS differs only in its
date stamp.

=============================  ====================  ====================
Figure                         mlse_tile             mlse_top
=============================  ====================  ====================
Setup at SS                    +57.8 ps              +115.4 ps
Hold at FF                     +8.7 ps               +1.1 ps
Synthesized cells              21,710                33,701
Cell area                      3,526 um2             6,457.5 um2
Die area                       6,401.2 um2           143,915.1 um2
Power at TT, bench workload    10.68 mW              191.42 mW
Timed endpoints                16,566                29,608
=============================  ====================  ====================

The hand-off views were written to ``build/handoff/mlse_tile`` and ``build/handoff/mlse_top``,
each with a manifest that names commit c8658fa. The abstracts and netlists of the release have
these SHA-256 sums:

=================  ================================================================
View               SHA-256
=================  ================================================================
mlse_tile.lef      bda35e3f8ff209e644ff701db3a0340443bd16d1a76783139ea29ccd72ea467c
mlse_tile.v        d2c17a8fdef16cc06f9565f2d490cc7d3b3c73b5d383f05bad476f1a8df95486
mlse_top.lef       c4662954b580d7aa7e48013b1c8998fa037330d54f2211128959b26dc12b4352
mlse_top.v         be7d92b40ab08d9995817ff868ab9ad23a4430422d26ba85dde2012b638d212e
=================  ================================================================

DRC draws
---------

In this run the DRC deck read 36 of the tile's 72 windows and 294 of the top's 1,470, the same
default draw as in make-signoff-3. The sign-off DRC was run alone with other draws
(``--only drc --seed N``, each with its own ``--out``): tile seeds 1 to 18 and top seeds 1 to 4
on the layout of make-signoff-3 (the run record Sign-off from a clean checkout, section DRC
draws), and top seeds 5 to 10 on the release layout, with four or five cores each. The DEFs of
both layouts are the same. ``scripts/drc_coverage.py`` counts the distinct windows read. Every draw
passed, with no marker beyond the rules that stock blocks break (9,615 to 10,319 such markers
in 7 rules at the tile, 135,265 to 136,979 in 13 rules at the top)::

   tile: windows read: 72 of 72
   top:  windows read: 970 of 1470
         not read, wholly inside 16 mlse_tile: 408 of 806 such windows
         not read, elsewhere: 92

=====  ==========================  ==================  ====================================
Level  Draws                       Windows read        Not read
=====  ==========================  ==================  ====================================
tile   default, seeds 1-18         72 of 72            none
top    default, seeds 1-10         970 of 1,470        408 over the tiles, 92 in the strips
                                                       and channels of the top
=====  ==========================  ==================  ====================================

After each top draw the count was 294, 435, 536, 624, 681, 745, 801, 847, 890, 929 and 970, so
each new draw now adds about 40 windows. The draw favours windows with many shapes. The
unread windows over the tiles hold only the top's wires and vias above the tile's M5, while the
tile's own cells and wires there were read in the tile's draws. A top draw took 71 to 75
minutes on four or five cores.

Open items
----------

What the release leaves open is listed in the README's status. In short, DRC has read 970 of
the top's 1,470 windows over all draws, the top's hold at FF is +1.1 ps, the top's IR drop is
1.436% against 1.5%, and three mutants of the top's mutant check survive.
