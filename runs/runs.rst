Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, from the flow's
own timing at the stage reached, in ps. Hold, overflow and DRC are not
measured before routing.

=====================  ===========  ===========  ======  ==========  ====  ========  ===  ==========  ===========
run                    level        stage        WNS     TNS         hold  overflow  DRC  cells       area (um2)
=====================  ===========  ===========  ======  ==========  ====  ========  ===  ==========  ===========
2026-12-22 place-1     gcd_row      global       -823    n/a         --    --        --   42,206      13,651
2026-12-22 place-2     gcd_row      detailed     +67     -11,691 *   --    --        --   42,206      13,651
2026-12-22 place-3     gcd_row      detailed     +81     -5,844 *    --    --        --   42,206      13,651
2026-12-22 place-1     gcd_outer    detailed     +24     0           --    --        --   23,573      7,776
=====================  ===========  ===========  ======  ==========  ====  ========  ===  ==========  ===========

``*`` TNS of the ``scan_en`` path group only: the flow times ``scan_en`` at
the functional period so that shift paths get hold repair, while sign-off's
``func`` mode holds it at 0. WNS is the register-to-register figure where
the two differ; the ``scan_en`` group's WNS was -25 ps and -33 ps.
Cells are the flow's synthesized count; area is the die.

Records
-------

- ``2026-12-22-unit-synthesis.rst``: cells per unit, and ``N_LANES``.
- ``2026-12-22-placement.rst``: the first placements of every level.
