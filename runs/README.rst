==========
Run table
==========

Each run that decided something is listed below, with its record where one
was written. Figures are from the flow's own reports at the slow corner
(1.08 V, 125 C, 5% derates, 0.25 ns setup uncertainty) with ideal clocks,
so hold before the clock tree is shown only for reference. No run has been
routed yet, so overflow and DRC counts were not measured (n/m).

=============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============
Run            Commit   Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Cell area um2   Record
=============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============
place-blt32    079bbe2  placement    -3.005    -4456.5    -0.554   n/m       n/m    950,241         place-blt32.rst
synth-blt24    079bbe2  synthesis    --        --         --       n/m       n/m    --              place-blt32.rst
place-r0       412cb2c  placement    -1.926    -3206.9    -0.356   n/m       n/m    --              place-r2.rst
place-r1       --       placement    -1.039    -417.4     -0.391   n/m       n/m    --              place-r2.rst
place-r2       bf87455  placement    -1.225    -348.8     -0.380   n/m       n/m    841,412         place-r2.rst
place-r3..r8   --       placement    --        --         --       n/m       n/m    --              place-r9.rst
place-r9       7d2057c  placement    -0.315    -12.6      -0.462   n/m       n/m    840,994         place-r9.rst
place-r10      8ee967d  placement    -0.286    -0.8       -0.485   n/m       n/m    841,319         place-r9.rst
=============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============

Runs place-r1 and place-r3 to place-r8 were intermediate states of the RTL
that were not committed; run place-r9 has the logic of place-r8.
