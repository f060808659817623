First synthesis and the number of clusters
==========================================

Synthesis of the whole design at the slow corner (ss, 1.60 V, 100 C) with the functional constraints and
registers kept, from commit e556fa2 (four clusters) and from the same sources with ``NUM_CLUSTERS`` = 2.
Command: ``make synth`` with ``BUILD_DIR`` set to a scratch folder and 4 threads. The cell counts include
the twelve SRAM macros and exclude taps, scan and layout buffers.

=====================  =========  =======  =========  =======  ==============
Unit                   Instances  Cells    Instances  Cells    Area um2
                       (4)        (4)      (2)        (2)      (2)
=====================  =========  =======  =========  =======  ==============
tap_cluster            4          52,745   2          27,097   293,102
correlator             8          41,799   8          42,042   489,721
power_est              1          4,238    1          4,165    57,396
frac_interp            1          2,638    1          2,662    27,120
delay_tracker          1          1,627    1          1,587    17,172
window_ctrl            1          1,389    1          1,190    20,081
cluster_placer         1          1,239    1          769      7,345
residual_combiner      1          798      1          657      7,634
map_ctrl               1          536      1          556      7,964
cdc_handshake          2          556      2          516      6,449
core_regs              1          444      1          393      4,898
search_ctrl            1          358      1          365      3,769
tap_read_mux           1          177      1          104      2,172
apb_regs               1          99       1          92       1,298
top level glue         1          646      1          487      3,149
synchronizers, gate    3          5        3          5        119
SRAM macros            12         12       12         12       3,414,462
Total                  -          109,306  -          82,699   -
=====================  =========  =======  =========  =======  ==============

A cluster takes about 13,300 cells, close to the plan's 13,500, but the correlators are about 5,200 cells
each against 3,300 planned (the 832 ring flops and the 256 energy-buffer flops alone take about 22,000 um2
of each) and the normalization gain about 4,200 against 1,800 (its 32 exact block maxima and 16-sample power
history are about 900 flops). The units other than the clusters therefore come to about 55,600 cells.

With two clusters the design has 82,699 cells, and three would give about 96,000, so ``NUM_CLUSTERS`` is set
to 2, the value nearest 83,000. The standard-cell area is then 0.949 mm2, against about 0.9 mm2 in the plan,
which gives 56% over the placeable area of the floorplan before scan, taps and repair.

Synthesis estimated both builds to meet 9.042 ns (0.08 ns to spare with four clusters and 0.12 ns with two)
by its own estimate of the wires. Its latest path with two clusters runs inside a correlator's energy
squarer. 273 nets with high fanout were left to layout for buffering.
