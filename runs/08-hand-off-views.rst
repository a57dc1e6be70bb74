Hand-off views read back
========================

We built the hand-off views with ``make views`` and read them back as the chip will, with
``make check-lef``, ``make check-views`` and the sign-off's ``rebuilt`` check
(``signoff run signoff/spu.toml --only rebuilt``). The database was the routed one already in the
build folder, laid out before the shift-mode constraints were merged (stage report: 61,958 cells,
setup WNS +44.7 ps at SS, hold WNS +5.3 ps at FF). Every stage's stamp holds every constraints file,
so that merge and the new shift-mode view constraints would have redone the layout from the
floorplan. The views were therefore built with ``make views -o build/spu/stamps/finish``, which
reuses the finished database. The five view sessions took 43 s and both checks 12 s.

LEF abstract
------------

The abstract passed. Its 1,192 signal pins sit on the sides of *Tarim-SPU interface* and on the
flow's pin layers, every M9 strap of the routed DEF is a supply pin, and M1 to M9 are obstructed
over the whole die::

   signal pins: north  M5  533
   signal pins: north  M7  16
   signal pins: south  M5  559
   signal pins: south  M7  31
   signal pins: west   M4  35
   signal pins: west   M6  18
   supply: VDD M8 20 straps, 0 pin shapes (under the obstruction)
   supply: VDD M9 61 straps, 61 pin shapes (pins)
   supply: VSS M8 20 straps, 0 pin shapes (under the obstruction)
   supply: VSS M9 61 straps, 61 pin shapes (pins)
   LEF CHECK PASS

The LEF part of the finish stage therefore stays as it was.

Models against flat timing
--------------------------

The register top drives 16 of the block's inputs and takes 17 of its outputs. Each slack of the
model view is compared with the slack of the same path through the routed netlist and its SPEF.
The largest differences, model minus flat, were::

   largest difference by group, ps (bound 5.0)
   func  SS  vox -2.8  par -3.1  map -2.7  ring -3.0  scan -2.7
   func  FF  vox -3.1  par -3.1  map -2.9  ring -3.0  scan -2.8
   shift SS  vox -2.8  par -3.1  map -2.7  ring -3.0  scan -2.7
   shift FF  vox -3.1  par -3.1  map -2.9  ring -3.0  scan -2.8
   VIEWS CHECK PASS

The model is 2.5 to 3.1 ps pessimistic on setup out of the block and 1.6 to 2.2 ps optimistic on
hold out of it. Into the block it is up to 1.9 ps optimistic on setup and up to 2.5 ps pessimistic
on hold, except on ``scan_in[0]``, where the signs turn (-2.3 ps and +1.5 ps). No compared path
passes an SRAM.

A first version of the check held the model cell at a derate of 1, on the view that the models
carry the block's derates. Outputs then differed by 15 to 24 ps: the clock-to-output arcs carry no
derate, and the setup and hold arcs do. The check now applies the block's derates to both views,
as the integration notes tell the chip to.

With the top's clock ideal, the registered paths timed with the model gave, at SS and FF:

=========================  ==========================  ==========================
Path                       Setup                       Hold
=========================  ==========================  ==========================
into the block, ``clk``    +677.0 ps, +764.4 ps        -111.8 ps, -88.4 ps
out of the block, ``clk``  +360.6 ps, +585.7 ps        +298.9 ps, +162.5 ps
=========================  ==========================  ==========================

The hold misses into the block are the block's own clock latency (244.2 ps at SS), which the chip's
tree must lead by, as the integration notes say. They are not faults of the views.

Bad inputs
----------

- ``make check-lef CHECK_LEF=...`` on a copy of the abstract with ``vox_feat[0]`` moved to M6 on
  the west edge, one VDD M9 strap deleted and one obstruction line deleted: four faults, exit 1.
- ``make check-views CHECK_LIB_DIR=...`` with the functional FF model standing in for the SS one:
  61 of 66 slacks at SS beyond the bound, up to 298.3 ps, exit 1.

A functional SS model written from the mode's constraints with their port drivers came out equal
to the one written without, line for line, so the drivers that the view constraints leave out change
nothing with this writer.

The sign-off's ``rebuilt`` check passed 5 of 5 items: the four committed models and the pin table.

Not run
-------

The finish stage was not redone, and no whole sign-off was run on these views. The committed
models and pin table come from this database, and ``make views-commit`` must refresh them once the
final database is rebuilt.
