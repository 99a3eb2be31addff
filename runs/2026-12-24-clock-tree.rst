Clock tree: arrival and skew at every level
===========================================

We recorded the clock trees of the current layouts with the project's own
script, ``scripts/clock_tree.tcl``, through ``make clock-tree``. It reads a
level's full sign-off run (``layout/final.v`` and the corner's
``parasitics/*.spef``) in sta with the Liberty files that flat timing
reads, and the level's SDC in func mode with every clock propagated. At
the top the partitions are read flat, each instance with its own run's
netlist and parasitics, as in flat timing. Sign-off's timing check counts
only a level's own registers, so the script also gives the registers inside
the partitions, the partitions' clock pins and the SRAM clock pins.

Arrivals are the late arrival of each register's active edge, in ps, with
the SDC's 5% OCV derates removed so that they are the tree's own delays.
A partition pin is read at the first cells that it drives inside the
instance. The script judges no limit. It fails when it cannot run, for
example on a run folder that does not exist::

   $ CLOCK_TREE_DESIGN=gcd_row CLOCK_TREE_RUN=build/signoff-full/gcd_rows ... sta -no_splash -exit scripts/clock_tree.tcl
   clock_tree: cannot read build/signoff-full/gcd_rows/layout/final.v
   exit 1
   $ CLOCK_TREE_DESIGN=gcd_outer ... CLOCK_TREE_CLOCKS=core_clk ... sta -no_splash -exit scripts/clock_tree.tcl
   clock_tree: unknown clock core_clk (the SDC defines clk)
   exit 1

It also stops when a clock reaches no register, a partition has no clocked
cell behind its pin, or an arrival or a cell's clock edge cannot be read.

Runs read
---------

=====================================  ==============================  =============
sign-off run                           layout                          verdict
=====================================  ==============================  =============
``build/signoff-full/gcd_row``         fifth row layout                SIGNOFF PASS
``build/signoff-full/gcd_outer``       fourth outer layout             SIGNOFF PASS
``build/signoff-full/garonne_gcd``     fourth top layout               SIGNOFF FAIL
=====================================  ==============================  =============

The top's run is the fourth top layout, which is being replaced by the
fifth (egress reset register beside ``hs_valid``'s gate). Its figures
will change with it. The late ECO's runs (``gcd_row_eco``,
``garonne_gcd_eco``) did not exist yet, so ``make clock-tree-eco`` was
not run.

Partitions
----------

``clk`` at the partitions' own runs, timed from the pin with the SDC's
driving cell:

===========  ======  =========  =======  =======  =======  ====  =========
level        corner  registers  min      mean     max      skew  SRAM pins
===========  ======  =========  =======  =======  =======  ====  =========
gcd_row      SS      6,533      243.1    292.6    325.3    82.2  336.3 to 340.8
gcd_row      TT      6,533      177.1    213.8    241.6    64.4  248.7 to 251.3
gcd_row      FF      6,533      139.1    168.9    195.8    56.7  198.2 to 200.9
gcd_outer    SS      3,109      224.5    262.2    298.6    74.1  311.9 to 312.5
gcd_outer    TT      3,109      163.0    191.3    220.7    57.7  233.5 to 234.3
gcd_outer    FF      3,109      128.0    151.0    177.4    49.5  189.8 to 190.4
===========  ======  =========  =======  =======  =======  ====  =========

The SRAM clock pins arrive 2 to 16 ps after the latest register.

Top
---

The report of the top at SS (``make clock-tree``, ``build/clock-tree/garonne_gcd-SS.txt``) opens::

   clock tree of garonne_gcd at SS, func mode
   run: build/signoff-full/garonne_gcd
   gcd_row: build/signoff-full/gcd_row
   gcd_outer: build/signoff-full/gcd_outer

``clk`` with the partitions flat, at SS:

===========  =========  =======  =======  =======  =====
group        registers  min      mean     max      skew
===========  =========  =======  =======  =======  =====
garonne_gcd  2,093      732.4    787.1    855.2    122.8
u_row0       6,533      639.0    688.4    721.2    82.2
u_row1       6,533      644.3    693.8    726.4    82.2
u_row2       6,533      614.9    664.3    697.1    82.2
u_row3       6,533      670.7    720.2    752.8    82.1
u_outer      3,109      667.3    704.9    741.0    73.7
all levels   31,334     614.9    699.4    855.2    240.3
===========  =========  =======  =======  =======  =====

=====================  =====  =====  =====
pin                    SS     TT     FF
=====================  =====  =====  =====
u_row0/clk             422.8  318.9  261.0
u_row1/clk             407.4  319.4  269.6
u_row2/clk             400.9  312.8  263.0
u_row3/clk             421.6  348.5  307.7
u_outer/clk            462.3  354.3  293.6
u_merge.u_stash1 clk   839.4  634.0  517.3
u_merge.u_stash2 clk   839.7  634.3  517.7
=====================  =====  =====  =====

A partition pin's figure is the earlier of the two first cells behind it,
which the later follows by 2 to 3 ps.

Across the whole hierarchy the skew is 240.3 ps at SS, 179.6 ps at TT
(471.4 to 651.0) and 146.1 ps at FF (389.2 to 535.4). The top's own
registers span 122.8, 102.8 and 91.3 ps. ``rr_clk`` reaches the top's 84
ring registers alone: 163.5 to 184.2 ps at SS, 20.6 ps of skew.

Behind its pin a row's tree adds 214 to 331 ps at SS, depending on the
instance (``u_row2`` the least, ``u_row3`` the most), against 243 to 325
ps in the row's own run, where the SDC's BUFx2 model drives the pin. The
rows' registers arrive 67 to 123 ps ahead of the mean of the top's own
registers at SS (mean against mean), so paths from the top into a row lose
about that much setup margin and paths out of a row gain it. The stash
SRAMs' clock arrives 52 ps after that mean.

What was not checked
--------------------

No limit is applied to these figures. They are not compared with sign-off's
own clock figures, which count the level's registers with OCV. Only func
mode was read, since the clock network is the same in shift mode. The ECO
runs were not read, as they did not exist at the time.
