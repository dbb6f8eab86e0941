Wire capacitance: estimates against extraction on the rebuild
=============================================================

``scripts/rc_correlation.tcl`` (8 threads) on the routed database of
*Detailed route of the rebuild with the new grid* (RTL ``6940e01``) and the
SPEF that the ECO stage extracted from it, then
``scripts/rc_correlation.py`` on its table. The script samples one signal
net in ten and reads each net's wire capacitance at SS three ways: the
placement estimate (the kit's ``set_wire_rc`` values along a Steiner
tree), the global-route estimate (the kit's per-layer values along the
guides) and the extraction of the routed wires with the kit's rules.

That build folder was lost with its machine before this record was
written, so the table and the log are not in the repository; the figures
below are those that the two scripts printed then. The scripts themselves
are committed and run again on any routed database::

    ODB=build/5_route.odb SPEF=build/5_route.spef SDC=constraints/func.sdc \
      OUT=build/reports/rc_correlation.tsv PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      openroad -no_init -no_splash -threads 8 -exit scripts/rc_correlation.tcl
    python3 scripts/rc_correlation.py build/reports/rc_correlation.tsv

``rc_correlation.py`` was seen to fail on a table with an unreadable value
and on a table without nets.

Worst setup slack at SS
-----------------------

The same layout, clock tree and constraints, three parasitic sources::

    worst setup at SS, placement estimate:   -110.5 ps
    worst setup at SS, global-route estimate: -213.2 ps
    worst setup at SS, extracted:             -327.1 ps

Wire capacitance
----------------

15,796 sampled nets with extracted wire capacitance. In all, 29,144 fF
placement, 33,488 fF global route and 35,393 fF extracted. Extracted
against placement, by the net's extracted wire capacitance:

.. list-table::
   :header-rows: 1

   * - Extracted wire capacitance
     - Extracted / placement
   * - under 1 fF
     - 1.03
   * - 1 to 3 fF
     - 1.13
   * - 3 to 10 fF
     - 1.17
   * - 10 to 30 fF
     - 1.27
   * - 30 fF and more
     - 1.53

Least squares over all sampled nets::

    extracted = 1.290 x placement -0.140 fF
    extracted = 1.154 x global route -0.206 fF

Diagnosis
---------

The estimates that placement, the tree stage and global routing repair
against are short of the routed wires, and the more so the longer the net:
the Steiner length misses the detours around congestion and macros and
the layer changes. Repair at placement and after the tree therefore
stopped at slack that routing then lost: 217 ps of the 327 ps on the worst
path lie between the placement estimate and the extraction.

Fix
---

``flow/estimates.tcl`` sets the placement estimate's signal wires to 1.3
times the kit's resistance and capacitance (the fitted slope, rounded up),
for placement, the tree stage and the placement reports. The resistance
gets the same factor, since the extra length carries it too; it was not
fitted. The global-route and extracted figures keep the kit's values.
A trial of the change on the same RTL read, at global route, ``core_clk``
-86.4 ps (-4.36 ns on 198 endpoints) and ``link_clk`` +3.9 ps, against
-213.2 ps (-15.04 ns on 461) and -95.8 ps before; that trial's build was
lost with the same machine before its route ended. The full rebuild with
the change is *Rebuild with calibrated placement estimates*.
