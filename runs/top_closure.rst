Chip rebuilt at the outline
===========================

The chip is rebuilt on the outline derived at RTL freeze, a 2,955 um core on
a 3,675 um die, with the lanes in one column east of the hub
(:doc:`../doc/floorplan`), and with what the post-route ECO rounds taught
moved into the ordinary stages: the rails' via stacks out of the west margin
at the grid step, a clock trunk from the west pad to the middle of the core,
the bank clock gates at their macros with a buffer after each, wire RC fitted
on the extraction, repair of slew, capacitance, long wires, setup and hold on
global-route parasitics, and diodes before detailed routing. The RTL includes
the SPI reset change of R13.

Floorplan at global route
-------------------------

Each run below is the first global route of the routing stage, with 30
congestion passes, on the same placed and clock-tree database.

.. list-table:: Global route of the lane column floorplan
   :header-rows: 1

   * - Run
     - Adjustments, Metal2 to Metal5
     - Overflowed gcells
     - Usage
     - Wire length
   * - top-grt-1
     - 0.5, 0.3, 0.1, 0.1
     - 3 (Metal3 1, Metal5 2)
     - 15.8%
     - 6.86 m
   * - top-grt-2
     - 0.5, 0.2, 0.1, 0.05
     - 1 (Metal3)
     - 14.7%
     - 6.78 m
   * - top-grt-3
     - 0.5, 0.1, 0.1, 0.05
     - 0
     - 13.8%
     - 6.61 m

On the previous floorplan the same stage left 1,367 overflowed edges
(top-route-1), most of them over the lane blocks. Here no bus crosses a lane,
and the router uses a fifth of Metal2 and Metal3. The three gcells of
top-grt-1 were each one track over, at the south-west corner of bank 6, at the
mouth of pair 1's channel beside bank 3, and at lane 1's south-west corner,
where the east pair's bus enters the west field:

.. code-block:: text

   comment: capacity:26 usage:27 overflow:1
   bbox = (1144.8000, 1800.0000) - (1152.0000, 1807.2000) on Layer -
   comment: capacity:5 usage:6 overflow:1
   bbox = (2527.2000, 1382.4000) - (2534.4000, 1389.6000) on Layer -
   comment: capacity:24 usage:25 overflow:1
   bbox = (1879.2000, 1857.6000) - (1886.4000, 1864.8000) on Layer -

A gcell that a macro corner covers in part keeps few tracks, and lane 3's bus
turns west at bank 6's corner. With Metal3 and Metal5 derated less, only the
bank 6 corner stayed over, by one track of six, and with Metal3 at 0.1 the
route is clean. The global route stage stops with its database written while
any gcell is over, so detailed routing did not start on the first two runs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          769303        159042           20.67%             0 /  0 /  0
   Metal3         1794080        309927           17.27%             0 /  0 /  0
   Metal4         1430487        199167           13.92%             0 /  0 /  0
   Metal5         1886161        143759            7.62%             0 /  0 /  0
   Total          5880031        811895           13.81%             0 /  0 /  0

The repair that followed top-grt-3 was stopped at its start: the functional
constraints hold ``scan_en`` and ``scan_in`` constant, so repair left
``scan_en``'s 3,857 loads on one net (162 ns of slew at the bank slices'
``SCE`` pins). The stage now frees them before repair, as the ECO rounds did.
