ECO stage and the hold margin
=============================

Run ``final-1`` signed off with +6.5 ps of hold at FF, on scan and AHB inputs
into their first register, although the clock tree and global routing stages
repair hold to a 12 ps margin. Those repairs work on estimated wires. Once the
block is routed and extracted, the short input paths come out a few
picoseconds faster, and nothing in the flow looked at them again. The top
level's flat timing reads hold inside a block a few picoseconds worse than the
block alone, so we want 10 ps or more at FF in both modes.

The flow now has a stage on the routed database, ``flow/eco.tcl``, between
detailed routing and fill. It extracts the routed block, reads the parasitics
into every scene (func and shift at SS, TT and FF), and writes the worst setup
and hold slack of each to ``11_eco.rpt``. If setup meets its margin (0), hold
meets the repair margin of 12 ps and no slew or capacitance limit is broken,
it writes the database unchanged and reports ``ECO: nothing to fix``.
Otherwise it runs the layout tool's routed repair, which repairs on the
extracted wires, routes the changed nets incrementally, extracts again and
takes back a round that made timing worse. The stage then extracts once more
and reports the result.

Run eco-1
---------

The flow of commit ``308e203`` in ``build/flow``, from the same placement and
tree as ``final-1`` (the earlier stages reproduced byte for byte). The stage
took 44 s at 4 threads. From ``11_eco.rpt``::

    before
      fast           setup    213.6 ps  hold      9.0 ps
      shift_fast     setup   3800.8 ps  hold      9.0 ps
    ECO: +2022 cells
    after
      slow           setup     24.0 ps  hold     29.3 ps
      fast           setup    208.0 ps  hold     13.5 ps
      shift_fast     setup   3800.7 ps  hold     13.5 ps
      slew misses 0, capacitance misses 0

The repair reported 19 endpoints with hold violations and inserted 2,022
hold buffers to bring every endpoint to the 12 ps margin. The routed repair's detailed routing
ended with 0 violations. Sign-off's timing checks were then run on the filled
database of the same build (``--only slack,electrical,clocks,routing``, run
so-eco-1), and all passed.

=====================  ==========  ==========
Sign-off timing        final-1     so-eco-1
=====================  ==========  ==========
Setup, func SS         +35.9 ps    +35.5 ps
Setup, func TT         +182.7 ps   +168.0 ps
Setup, func FF         +228.2 ps   +215.9 ps
Setup, shift SS        +3,700.1    +3,700.1
Hold, func SS          +28.7 ps    +29.8 ps
Hold, func TT          +16.1 ps    +20.5 ps
Hold, func FF          +6.5 ps     +13.2 ps
Hold, shift FF         +6.5 ps     +13.2 ps
=====================  ==========  ==========

The layout tool's extraction reads hold at FF about 0.3 ps better than
sign-off here (13.5 against 13.2 ps), and 2.5 ps better in ``final-1``
(9.0 against 6.5 ps). Setup at TT and FF lost 12 to 15 ps to the hold
buffers, which setup at SS did not feel.

The quiet path was run too: the ECO stage on its own output reported
``ECO: nothing to fix`` and wrote the database with exit status 0.

Not checked here: DRC, IR drop and power of the ECO'd block, which the whole
sign-off covers.
