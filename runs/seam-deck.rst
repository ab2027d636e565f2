Deck across the seam
====================

``make -f scripts/checks.mk check-seam-deck``, with the script of the commit that adds this record, ran on the
block's GDS of a build of commit 151c61f (``make signoff`` on an empty build folder), whose final DEF has the
same SHA-256 as the recorded layout (``fc1bb61476b238c861eb...``, record Release runs). The
strip is 6 um wide, 3 um on each side of the seam at x = 540 um, over the die's full height; the deck ran on
it in 1 min 46 s of wall time, three runs side by side:

::

   pair: 393052 shapes in the strip
   west: 212368 shapes in the strip
   east: 180684 shapes in the strip
   pair: 35484 markers over 258 rules
   west: 18362 markers over 258 rules
   east: 17122 markers over 258 rules
   markers of the halves alone within 1.0 um of the seam: V5.M6.AUX.2 1
   markers of the halves alone that the pair does not show: 0
   PASS seam: the pair shows no marker that its halves do not show alone (strip 3.0 um each side of the seam)

The pair's markers are exactly those of its halves (35,484 = 18,362 + 17,122). A reading of the halves'
reports by rule and place showed them at the strip's cut edges (x = 537 and 543 um: cells and via arrays cut
through) and within 0.6 um of them, apart from one V5.M6.AUX.2 marker at x = 539.71 um in the west half,
a via of the supply grid whose width differs from its M6 strap's, a rule that the sign-off command counts
among those that stock blocks break. No marker lies across the seam.

``make -f scripts/checks.mk check-seam-deck-bad-inputs`` with the same script:

::

   clean  good
   caught seam_tips: FAIL seam: 2 markers across the seam, M4.S.2 2
   caught absent: FAIL inputs: tests/cases/abutment/absent.gds: Unable to open file: ...
   check-seam-deck-bad-inputs: 0 missed
