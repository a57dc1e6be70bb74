Grade 1.2 GHz: strap pairs over the record macros
=================================================

Run 16 left the VSS drop on its 2.4% limit at the east output record macro, and showed why: sign-off
draws a macro's current from the middle of its M4 supply stripes, and the record macros
(``fakeram7_64x28``, 14.63 x 6.00 um) draw 6.0 mW each at 833 ps, as much as a feature macro, on a
sixth of its area. Their current ran 0.8 um along the 96 nm stripes to the nearest M5 strap.

We tried two ways of putting M5 straps next to the middle of each record macro:

1. A macro grid of its own for each record macro, with the core's straps repeated over it and a
   VDD and VSS pair at its middle. The grid generator then took M5 over the macro and its halo away
   from the core grid, so the macro's straps met the core's only through the one M6 strap that
   crosses it. The flow's drop estimate after placement rose from 10.9 to 20.8 mV at the macro, and
   the idea was dropped at placement.
2. A VDD and VSS pair in the core grid itself, one strap each over the middle of each record
   macro, 0.336 um apart centre to centre, running the core's height like the other straps. Each
   record macro moves toward the die's middle until its middle lies halfway between two core
   straps, by 0.768 um (west) and 1.248 um (east), so that the pair keeps the deck's spacing. The two pairs
   take about 24 of the 7,858 M5 tracks.

The flow's own estimate cannot judge the second idea, because its analysis spreads a macro's current
over the macro's pins (12.1 mV with the pair, 10.9 mV without). Sign-off's can, so the layout
(flow of commit 87d6c58 without the spare groups by unit, pins from the pin placer) went through
sign-off's checks::

   signoff run signoff/spu_1g2.toml --only parasitics,slack,electrical,power,ir,clocks

====  ==============================  ==============================
Rail  Run 16 (1.1 at 833 ps)          Run 18
====  ==============================  ==============================
VDD   14.7 mV (2.33%), record high    13.4 mV (2.13%), record low
VSS   15.1 mV (2.40%), record high    11.9 mV (1.89%), record high
====  ==============================  ==============================

The power was 113.49 mW, setup +33.2 ps at SS and hold +5.2 ps at FF, and every check run passed.
The VDD side gained less because the release's VDD strap already stood 0.56 um from the middle of
the east macro. With the pair, both rails have 11% or more of the limit in hand, and at 1.25 times
peak the drop is at most 2.66%, against 3%.
