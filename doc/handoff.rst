Hand-off
========

The expander is handed over as its RTL, the constraint file ``constraints/cmx.lpf`` and the plans below. Each plan is kept in one note, and the last column names the check that ties it to the design, where one exists.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Plan
     - Where
     - Check
   * - pins and banks
     - Pin plan note, written with the LPF by ``tools/pinplan.py`` from the Trellis package database; bank counts and the SDRAM and LVDS bank rules in the specification, section Pins and banks
     - ``make pin-check`` regenerates both files, compares them with the committed ones and checks every pin's bank, pair and I/O type; ``make pin-check-bad`` must fail
   * - clocks
     - specification, section Clocks: the PLL settings, the six domains with their sources, and the I/O cells each domain drives
     - the top-level testbench runs the PLL and gearbox models; ``make pnr-seeds`` times every domain; on 1975ffc the committed seed 4 and seed 2 meet every clock, hold included, and seeds 1 and 3 miss tx (``runs/pnr-routed.md``)
   * - resets
     - specification, section Resets, and the Unit interfaces note, section Resets and crossings; what the host sees during and after each reset in the Interface note, section Resets seen at the ports
     - ``make test-mgmt``, ``make test-top-reset-kept``, ``make test-top-reset-all``
   * - clock crossings
     - specification, section Crossings, and the Link note, section Clock crossings
     - ``make cdc-tables`` checks that both tables and the crossing check list the same crossings; ``make cdc-check`` bounds them in the committed seed's routing and passed on the routed seed 4 of 1975ffc (``runs/pnr-routed.md``); ``make sync-sources`` checks that every synchronizer takes its input from a register of the source domain
   * - ports, registers and meeting points
     - Interface note and Register map note
     - the cases named in the Interface note, section Meeting points and their checks
   * - floorplan
     - specification, section Floorplan: a region for each unit beside its pins or neighbours, sized from the packed cell counts, drawn by ``make floorplan``
     - ``FLOORPLAN=1`` on ``make pnr`` and ``make pnr-seeds`` constrains every cell to its region and checks the routed placement against it; at 86% of the logic cells no run with the regions finished placement, so the committed flow places without them and only ties the record buffers' block RAMs beside the DQ pads (``flow/anchor.py``, ``runs/pnr-routed.md``)

The external interface budgets are in the specification, section Interface timing budgets, with their assumed figures marked there.
