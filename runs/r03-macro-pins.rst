r03: the SRAM pins and the router
=================================

The first pass through clock tree and routing failed twice at the SRAMs'
pins, once in global and once in detailed routing. Each fix went into the
macro placement or the routing hooks, and each was judged on a full run
from the floorplan, which takes a few minutes.

Pins off their tracks
---------------------

Global routing stopped before it began: 2,520 macro pins, every signal pin
of the twelve SRAMs, lay on no M4 track. The pins are 24 nm squares on M4
every 144 nm along one long edge, and the rows stood at 72.36 um and
14.31 um, whole rows from the core's origin but no multiple of the 48 nm
track pitch. The rows now stand at multiples of 2.16 um from the core's
origin, the least common multiple of the row height and the track pitch
(71.28 um and 15.12 um).

Faults at the pins
------------------

The first detailed route left 235 markers, 219 of them at the pins of the
two R0 macros at x = 76.498 um and 14 at an MY macro, and none at the other
eight. Only at those two did an M5 track run just inside the pin strip,
2 nm past the pins' inner end. The router reached pins by vias on that
track, and neighbouring pins 144 nm apart met end to end on it.

=============================================  ==========
macros placed                                  markers
=============================================  ==========
pair step as planned, tracks where they fall   235
an M5 track through the middle of every strip  4,116
every strip midway between two M5 tracks       3
midway, M5 blocked inside the strip            0
=============================================  ==========

A track through the middle of each strip made every macro fail the same
way. Midway between two tracks the router takes each pin out on its own M4
track, and the macros of a pair stand 56 nm apart to keep that for both
orientations. The 3 markers left were at one pin pair: once two vias on
the M5 track just outside the macro, which a second route of the two nets
cleared, and once a via on the M5 track just inside the strip, whose M4
end reached the macro's VDD stripe on the same track (a short). The M5
tracks between each pin strip and the macro's own M4 obstruction are now
blocked before global routing, and the detailed route ends without a
marker in about 10 s, where it had taken 3 minutes.

A blockage on M4 in the same gap was tried first: it touched every pin's
inner end and left 2,771 markers.

Unchecked here: the sign-off decks (drc, lvs), which the next run leaves to
the whole sign-off.
