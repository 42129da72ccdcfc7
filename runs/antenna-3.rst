Strict antenna deck on signoff-9's route (run antenna-3)
=========================================================

The kit's antenna deck takes a net as protected when any source or drain
diffusion joins it, on whatever layer, and judges such a net at a ratio of
20,000. Every driven net carries its driver's output diffusion, so the deck
passes nearly every net, including a long wire that joins its driver only on
a higher metal. ``scripts/antenna_strict.py`` (``make antenna-strict``)
edits a copy of the deck at run time so that a diffusion counts only from
the layer that joins it, judges every net at the limit of 200, and fails on
any item. An antenna ratio up to 220 may stand, so the metal rules' items
are split there.

The GDS
-------

No final GDS was on hand, because run signoff-10 had stopped before its
final stage. A GDS was made from run signoff-9's routed database
(``5_2_route.odb``, detailed routing before the antenna rounds and the eco,
without the SRAM diodes of runs/antenna-2.rst) in the same steps as the
flow's own, with the floorplan of that run::

    read_db 5_2_route.odb; write_def 6_final.def          (openroad)
    make -C $FLOW_HOME DESIGN_CONFIG=flow/chip.mk FLOW_VARIANT=scan ... do-gds
    $PYTHON_EXE flow/finish.py 6_final.gds strait_brf.gds --floorplan floorplan.tcl

The chip measures 2817.12 by 2611.98 um and the deck reads 72.9 million
polygons. Both decks ran with 4 threads while two full runs shared the
machine, so the times are only a guide.

Results
-------

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Items
     - Gate shapes flagged
   * - kit's ``antenna.drc``
     - 69 min (8.2 GB)
     - 0
     - 0
   * - strict copy (``make antenna-strict``)
     - 57 min
     - 1,485
     - 306

.. list-table::
   :header-rows: 1

   * - Rule
     - Items
     - Ratio at most 220
     - Above 220
   * - Ant.b_Metal2
     - 14
     - 2
     - 12
   * - Ant.b_Metal3
     - 247
     - 51
     - 196
   * - Ant.b_Metal4 to Ant.b_TopMetal2, each
     - 306
     - 47
     - 259

Each rule from Metal4 up repeats the same 306 gates, because the ratios are
cumulative and no further gate crosses the limit above Metal4. A cell's n and p gates
on one input are flagged as two shapes. The 306 shapes carry 146 different
ratios, which is about the number of nets. The worst lines of the report::

    Ant.b_Metal4     ratio 1005.0     limit 200  at (1078.340, 942.380) um in strait_brf
    Ant.b_Metal3     ratio 928.3      limit 200  at (1941.805, 622.685) um in strait_brf
    Ant.b_Metal3     ratio 833.4      limit 200  at (2000.365, 1424.045) um in strait_brf
    Ant.b_Metal4     ratio 708.8      limit 200  at (1037.985, 1800.240) um in strait_brf

The flow's ``check_antennas`` found 131 nets on the same routed database in
its first round (run signoff-9), close to the strict deck's count, while the
kit's deck found none. The kit's deck alone therefore does not show whether
the antenna rounds and the SRAM diodes have done their work.

Run signoff-10's final GDS
--------------------------

The strict deck then ran on the GDS of run signoff-10's eco database (the
route stage's two antenna rounds, the eco, the eco's two rounds, fill and
``flow/finish.py`` at commit 0e525ca, the final and GDS steps run by hand
after the eco stage's compare stopped it). That run has no SRAM diodes.
``make antenna-strict``'s script, 59 minutes at one core, 4.2 GB:

.. code-block:: text

     rule              items  <=220   >220
     Ant.b_Metal3          2      2      0
     Ant.b_Metal4          4      4      0
     Ant.b_Metal5          4      4      0
     Ant.b_TopMetal1       4      4      0
     Ant.b_TopMetal2       4      4      0
     all                  18     18      0
     Ant.b_Metal4     ratio 212.5      limit 200  at (737.300, 1742.217) um in strait_brf
     Ant.b_Metal3     ratio 209.5      limit 200  at (1310.360, 1374.870) um in strait_brf
   ANTENNA FAIL

Two gates remain, each flagged with its n and p shape, at ratios of 212.5
and 209.5, within the 220 that may stand against the limit of 200. The
sign-off's own antenna check passed on the same database with no net over
the ratio. The antenna rounds after detailed routing therefore took the
strict count from 306 gate shapes (signoff-9's route, before its rounds) to
18. The script still fails on these, because it fails on any item.

Not run
-------

The strict deck has not run on a GDS with the SRAM diodes. The flagged gates
were not traced to their nets by a committed script, so the share that lies
on SRAM inputs is not given here.
