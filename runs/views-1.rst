Integration views W1
====================

W1 built the integration views with ``make views`` and checked them with ``make check-views`` at two threads, from the R4 database (flow of commit ``8cd45c9``, one router iteration, with its extraction) and a GDS streamed from it. The views in ``views/`` are W1's. They are built again from the final layout, and the sign-off run's ``rebuilt`` check fails until then.

``make views`` ran three times on the same database and gave byte-identical LEF, Liberty and netlist files each time, about 8 minutes a run. Each Liberty file is written in a session with only its own corner loaded, from a copy of the ``func`` constraints without ``set_driving_cell``.

``make check-views`` passed 54 items and failed none (12 to 20 minutes):

- The abstract is 217.728 x 270.000 um, equal to the die. Its 565 signal pins lie on the edges and layers of the floorplan (260 on the west edge and 270 on the east edge on M4, 35 on the south edge on M5), ``clk`` at x = 108.864 um, and VDD and VSS have 20 straps each on M9. M1 to M7 are obstructed over the core.
- Both Liberty files read in OpenSTA and in Yosys (``read_liberty -lib``).
- Each view, timed in a wrapper as the top would time it, agrees with the routed block and its extraction within the check's 2 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at 540 input arcs
     - Hold at 540 input arcs
     - Clock to output, 522 arcs
   * - SS
     - under 0.01 ps
     - under 0.01 ps
     - 0.65 ps
   * - FF
     - under 0.01 ps
     - under 0.01 ps
     - 0.64 ps

- FF is faster than SS on every clock-to-output arc and on the clock tree path (317.6 against 201.2 ps minimum, 555.5 against 363.9 ps maximum). Setup and hold at the inputs move the other way from SS to FF (setup rises by 22.8 to 84.3 ps, hold falls by 38.7 to 100.4 ps), because the tree shortens more than the input paths, so the check compares corners on clock to output and on the tree only.

The check was seen to fail on bad inputs. With ``s_axis_tdata[0]`` moved to the east edge of the abstract it failed one item and named the pin, and with the setup of ``cb_rd_done`` in the SS file changed by 20 ps it failed one item (view -218.9 ps against the block's -238.9 ps). The sign-off command's ``rebuilt`` check, run on a copy of the configuration pointing at W1's build, passed 3 of 3, and failed 2 of 3 when pointed at the altered files.

Weaknesses found:

- ``write_timing_model`` writes one clock to output for each output edge, the late one, and a top takes it for hold too. On R4 the outputs can change up to 266.0 ps (SS) and 227.0 ps (FF) sooner than the views say, at ``s_axis_tready``. The check prints the gap without judging it, and the integration manual says that hold at the top's capturing registers must be checked with the block's netlist and extraction.
- ``write_timing_model`` writes VDD and VSS as signal inputs. ``flow/views_liberty.tcl`` rewrites them as supply pins with voltage maps, as in the kit's libraries.
- The kit's SRAMs have no layout, so the GDS holds the nine macros as empty cells.
- The abstract's obstructions end at y = 268.787 um, the top of the layout's shapes, 1.2 um short of the die's north edge.

W2: the views of E5
-------------------

W2 is ``python3 flow/check_views.py --build build/flow --threads 4`` on the views that F3's ``make views`` built from E5 (commit ``d77a384``), which are now the ones in ``views/``. The sign-off command's ``rebuilt`` check passes on them (``signoff run --only rebuilt --out build/signoff-rebuilt``: 3 of 3). The check passed 54 items and failed none:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at 540 input arcs
     - Hold at 540 input arcs
     - Clock to output, 522 arcs
     - Earliest output change before the view's
   * - SS
     - 0.00 ps (worst -308.2 ps at ``s_axis_tlast``)
     - 0.00 ps
     - 0.84 ps (``s_axis_tready``, 950.4 ps)
     - 349.4 ps
   * - FF
     - 0.00 ps
     - 0.00 ps
     - 0.84 ps (``s_axis_tready``, 660.7 ps)
     - 299.4 ps

The clock tree path of the views is 404.2 to 523.4 ps at SS and 249.4 to 337.8 ps at FF (R4: 317.6 to 555.5 and 201.2 to 363.9 ps). The physical netlist holds 5,621 taps, 72,803 fillers and 93,362 decaps. The abstract, the pins on their edges and layers and the supply straps are as in W1.

A first attempt ran ``make check-views``, which depends on the final database and so started the ECO stage a second time while E6's was running; it was stopped within seconds, before either session wrote a file, and the check was run directly.

W3: the views of E7
-------------------

W3 is ``python3 flow/check_views.py --build build/flow --threads 4`` on the views that ``make views`` built from E7 before commit ``42ae83e``, which are the ones in ``views/`` from that commit on (the LEF is byte-identical to E6's; both Liberty files changed). It ran beside sign-off run F5, whose ``rebuilt`` check passed on them. The check passed 54 items and failed none:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at 540 input arcs
     - Hold at 540 input arcs
     - Clock to output, 522 arcs
     - Earliest output change before the view's
   * - SS
     - 0.00 ps
     - 0.00 ps
     - 0.77 ps (``s_axis_tready``, 901.2 ps)
     - 314.2 ps
   * - FF
     - 0.00 ps
     - 0.00 ps
     - 0.80 ps (``s_axis_tready``, 627.3 ps)
     - 268.4 ps

The clock tree path of the views is 403.9 to 550.8 ps at SS and 248.6 to 348.2 ps at FF (E5: 404.2 to 523.4 and 249.4 to 337.8 ps); the latest registers are now behind the ECO's clock split buffers. The physical netlist holds 5,621 taps, 73,235 fillers and 93,051 decaps. The abstract, the 565 signal pins on their edges and layers (260 west, 270 east, 35 south) and the supply straps are as in W1. The worst figure of each port group, generated by ``python3 flow/port_table.py build/flow/check_views`` from the check's tables, is in the integration manual's port table.
