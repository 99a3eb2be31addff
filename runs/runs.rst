Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, from the flow's
own timing after detailed placement with ideal clocks, in ps.

=====================  ===========  ========  ===========  =======  ==========  ====  ========  ===  ======  ==========
run                    level        stage     WNS in2reg   WNS r2r  TNS         hold  overflow  DRC  cells   die (um2)
=====================  ===========  ========  ===========  =======  ==========  ====  ========  ===  ======  ==========
2026-12-22 place-a     gcd_row      detailed  -25          +67      -11,691     --    --        --   42,206  13,721
2026-12-22 place-b     gcd_row      detailed  -33          +81      -5,844      --    --        --   42,206  13,721
2026-12-22 place-c     gcd_row      detailed  -53          +59      -15,523     --    --        --   42,206  13,721
2026-12-22 place-a     gcd_outer    detailed  +24          +258     0           --    --        --   23,573  7,825
2026-12-22 place-b     gcd_outer    detailed  +21          +240     0           --    --        --   23,573  7,825
2026-12-22 place-a     garonne_gcd  detailed  -144         +204     -72,665     --    --        --   top     92,293
2026-12-22 place-b     garonne_gcd  detailed  -173         +195     -57,710     --    --        --   top     92,293
=====================  ===========  ========  ===========  =======  ==========  ====  ========  ===  ======  ==========

The in-to-register group holds the ``scan_en`` paths: the flow times
``scan_en`` at the functional period so that shift paths get hold repair,
while sign-off's ``func`` mode holds it at 0 and its ``shift`` mode runs at
10 ns. TNS is that group's; register-to-register TNS is 0 in every run.
Cells are the flow's synthesized count (the top's own cells are in the placement record). Hold, overflow and DRC are not
measured before routing.

Records
-------

- ``2026-12-22-unit-synthesis.rst``: cells per unit, and ``N_LANES``.
- ``2026-12-22-placement.rst``: the first placements of every level.
