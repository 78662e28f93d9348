==========
Run table
==========

Each run that decided something is listed below, with its record where one
was written. Figures are from the flow's own reports: setup at the slow
corner (1.08 V, 125 C, 5% derates, 0.25 ns setup uncertainty), hold at the
worst of the slow and fast corners from the clock tree on. Placement runs
have ideal clocks, so their hold is shown only for reference. Clock tree
runs use placement parasitics, global routing runs the routed estimate, and
the routed run parasitics extracted with the kit's flow rules. Overflow is
the global router's; DRC is the detailed router's count (n/m where not
measured). The sign-off figures of the routed run are in its record.

==============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============
Run             Commit   Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Cell area um2   Record
==============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============
place-blt32     079bbe2  placement    -3.005    -4456.5    -0.554   n/m       n/m    950,241         place-blt32.rst
synth-blt24     079bbe2  synthesis    --        --         --       n/m       n/m    --              place-blt32.rst
place-r0        412cb2c  placement    -1.926    -3206.9    -0.356   n/m       n/m    --              place-r2.rst
place-r1        --       placement    -1.039    -417.4     -0.391   n/m       n/m    --              place-r2.rst
place-r2        bf87455  placement    -1.225    -348.8     -0.380   n/m       n/m    841,412         place-r2.rst
place-r3..r8    --       placement    --        --         --       n/m       n/m    --              place-r9.rst
place-r9        7d2057c  placement    -0.315    -12.6      -0.462   n/m       n/m    840,994         place-r9.rst
place-r10       8ee967d  placement    -0.286    -0.8       -0.485   n/m       n/m    841,319         place-r9.rst
cts-r0          --       clock tree   -1.543    -413.5     --       n/m       n/m    --              cts-r1.rst
cts-r1          b993572  clock tree   -0.720    -108.2     0.050    n/m       n/m    --              cts-r1.rst
grt-r0          b993572  global       --        --         --       10,115    n/m    --              route-r1.rst
place-r11       34b470f  placement    -0.034    -0.1       -0.468   n/m       n/m    834,746         route-r1.rst
cts-r2          34b470f  clock tree   -0.746    -2.4       0.050    n/m       n/m    --              cts-r1.rst
grt-r1          34b470f  global       -5.993    -557.0     -0.266   8,262     n/m    --              route-r1.rst
route-r1        4569ed2  detailed     -5.070    -775.5     -0.092   8,262     5,571  --              route-r1.rst
place-r12       --       placement    +0.010    0.0        --       n/m       n/m    845,222         grt-r2.rst
cts-r3          --       clock tree   -0.226    -3.6       0.050    n/m       n/m    --              grt-r2.rst
grt-r2          --       global       -1.642    --         --       51,064    n/m    --              grt-r2.rst
place-r13       816ad00  placement    -3.873    -966.3     --       n/m       n/m    --              grt-r3.rst
cts-r4          816ad00  clock tree   -4.848    --         --       n/m       n/m    --              grt-r3.rst
grt-r3          816ad00  global       -6.022    -4647.0    --       225,558   n/m    --              grt-r3.rst
grt-r3b         --       global       -1.866    --         --       37,488    n/m    --              grt-r3.rst
place-r14       95ed5fd  placement    -0.231    -0.3       -0.595   n/m       n/m    848,423         grt-r4.rst
cts-r5          95ed5fd  clock tree   -0.352    -12.7      0.050    n/m       n/m    --              grt-r4.rst
grt-r4          95ed5fd  global       -1.746    -906.6     -0.239   39,344    n/m    --              grt-r4.rst
place-r15a      12ebaa2  placement    -0.013    -0.0       -0.573   n/m       n/m    865,369         grt-r5.rst
grt-r5a         12ebaa2  global       -1.339    -1154.8    -0.674   38,142    n/m    --              grt-r5.rst
place-r15b      12ebaa2  placement    -2.569    -1904.5    -0.495   n/m       n/m    925,865         grt-r5.rst
grt-r5b         12ebaa2  global       -2.772    -2825.6    -0.148   113,768   n/m    --              grt-r5.rst
grt-r5c         12ebaa2  global       -2.075    -1207.6    -0.888   53,546    n/m    --              grt-r5.rst
grt-r5d         12ebaa2  global       -3.030    -2799.2    -1.192   75,762    n/m    --              grt-r5.rst
grt-r5e         12ebaa2  global       -2.775    -1913.7    -0.900   85,670    n/m    --              grt-r5.rst
place-r16       12ebaa2  placement    -0.231    -0.3       -0.595   n/m       n/m    848,423         grt-r5.rst
cts-r7          12ebaa2  clock tree   -0.352    -12.7      0.050    n/m       n/m    --              grt-r5.rst
grt-r6          12ebaa2  global       -1.834    -1019.6    -0.480   38,130    n/m    --              grt-r5.rst
grt-r6u         12ebaa2  global       -1.866    -819.3     -0.511   37,488    n/m    --              grt-r5.rst
grt-r7          925c89f  global       -1.471    -1370.4    -0.111   6,715     n/m    --              grt-r5.rst
grt-r7c         925c89f  global       -0.960    -614.6     -0.111   2,624     n/m    --              grt-r5.rst
grt-r7d         925c89f  global       -0.741    -346.3     -0.042   0         n/m    --              grt-r5.rst
place-r17       34972c5  placement    -0.232    -0.3       -0.595   n/m       n/m    848,424         route-r2.rst
cts-r8          34972c5  clock tree   -0.366    -9.4       0.050    n/m       n/m    --              route-r2.rst
grt-r8          ac57095  global       -1.048    -313.1     -0.079   1         n/m    --              route-r2.rst
route-r2        ac57095  detailed     -1.037    -702.9     0.023    1         0      924,734         route-r2.rst
place-r18       b36c100  placement    -0.232    -0.3       -0.598   n/m       n/m    850,818         route-r2.rst
cts-r9          b36c100  clock tree   -0.344    -6.8       0.050    n/m       n/m    --              route-r2.rst
grt-r9          b36c100  global       -1.004    -331.1     -0.032   0         n/m    --              route-r2.rst
route-r3        b36c100  detailed     --        --         --       0         0      --              route-r2.rst
place-revb-r2   b36c100  placement    -0.155    -1.4       -0.557   n/m       n/m    871,901         --
grt-revb-r2     b36c100  global       -0.613    --         0.013    2         n/m    --              --
cts-r9x         56159cf  clock tree   -0.279    -14.5      --       n/m       n/m    --              grt-r10.rst
grt-r9a         56159cf  global       -0.406    -21.0      0.050    0         n/m    --              grt-r10.rst
route-r4        b36c100  detailed     --        --         --       0         0      --              route-r5.rst
place-s1        56159cf  placement    -0.110    -0.1       -0.550   n/m       n/m    848,898         grt-r10.rst
place-r19       56159cf  placement    -0.005    -0.005     -0.566   n/m       n/m    867,534         grt-r10.rst
cts-r10         56159cf  clock tree   -0.111    -0.8       0.048    n/m       n/m    --              grt-r10.rst
grt-r10         56159cf  global       -0.132    -0.6       0.044    0         n/m    --              grt-r10.rst
place-revb-r3   56159cf  placement    -0.182    -6.7       -0.586   n/m       n/m    888,568         route-r5.rst
cts-revb-r3     56159cf  clock tree   -0.439    -93.3      0.045    n/m       n/m    --              route-r5.rst
grt-revb-r3     56159cf  global       -0.397    -69.4      0.049    0         n/m    --              route-r5.rst
route-r5        abbd2cc  detailed     -0.665    -56.2      0.045    0         0      953,366         route-r5.rst
route-revb-r3   abbd2cc  detailed     -0.639    -322.8     0.067    0         0      --              route-r5.rst
place-r20       13bd766  placement    -0.005    -0.005     -0.566   n/m       n/m    867,534         route-r6.rst
cts-r11         13bd766  clock tree   -0.111    -0.8       0.048    n/m       n/m    --              route-r6.rst
grt-r11         13bd766  global       -0.132    -0.6       0.044    0         n/m    --              route-r6.rst
grt-r11m        13bd766  global       -0.307    -1.4       0.051    0         n/m    --              route-r6.rst
cts-r11s        --       clock tree   -0.047    -0.1       0.050    n/m       n/m    --              route-r6.rst
grt-r11s        --       global       -0.093    -0.4       0.050    0         n/m    --              route-r6.rst
place-r20t      --       placement    -0.022    -0.028     -0.557   n/m       n/m    866,044         route-r6.rst
place-revb-r4   13bd766  placement    -0.182    -6.7       -0.586   n/m       n/m    888,568         route-r6.rst
cts-revb-r4     13bd766  clock tree   -0.439    -93.3      0.045    n/m       n/m    --              route-r6.rst
grt-revb-r4     13bd766  global       -0.397    -69.4      0.049    0         n/m    --              route-r6.rst
route-revb-r4   d30e1bd  detailed     -1.060    -421.4     0.058    0         0      981,659         route-r6.rst
route-revb-r4e  --       detailed     -0.704    -318.4     0.042    0         0      --              route-r6.rst
route-r6        b39bf87  detailed     -0.803    -87.9      0.032    0         0      952,179         route-r6.rst
route-r7        5a47a61  ECO          -0.385    -74.8      0.020    0         0      --              route-r7.rst
route-revb-r5   5a47a61  ECO          -0.600    -315.4     0.034    0         0      --              route-r7.rst
route-r8        38f705a  ECO          -0.276    -1.9       0.044    0         0      956,620         route-r7.rst
route-revb-r6   38f705a  ECO          --        --         --       GRT-0116  n/m    --              route-r7.rst
route-revb-r7   9f39a73  ECO          -0.634    -201.5     0.047    0         0      984,980         route-r7.rst
route-r9        0817e08  skew         -0.295    -1.0       0.020    0         0      --              route-r9.rst
route-r10       7432add  skew         -0.035    -0.3       0.020    0         0      --              route-r9.rst
route-revb-r8   7432add  skew         --        --         --       DPL-0036  n/m    --              route-r9.rst
route-r11       0cbe1fe  resize       -0.002    -0.003     0.020    0         0      --              route-r9.rst
route-r12       9c1a734  resize       -0.019    -0.077     0.020    0         0      961,120         route-r9.rst
route-revb-r9   9c1a734  resize       -0.440    -57.5      0.019    0         0      1,013,500       route-r9.rst
place-r21       74e9f26  placement    -0.005    -0.005     -0.566   n/m       n/m    867,534         estimate-r1.rst
cts-r12         74e9f26  clock tree   -0.111    -0.8       0.048    n/m       n/m    --              estimate-r1.rst
grt-r12         74e9f26  global       -0.132    -0.6       0.044    0         n/m    --              estimate-r1.rst
route-r13       74e9f26  detailed     -0.805    -124.8     0.009    0         0      --              estimate-r1.rst
place-revb-r5   --       placement    -0.224    -1.9       -0.590   n/m       n/m    888,207         grt-revb-r5.rst
cts-revb-r5     --       clock tree   -0.326    -20.0      0.050    n/m       n/m    --              grt-revb-r5.rst
grt-revb-r5     --       global       -0.999    -36.3      0.036    2         n/m    --              grt-revb-r5.rst
grt-revb-r6     --       global       -0.553    -62.9      0.050    2         n/m    --              grt-revb-r5.rst
place-revb-r7   abcc4ab  placement    -1.055    -321.2     -0.551   n/m       n/m    909,537         grt-revb-r5.rst
cts-revb-r7     abcc4ab  clock tree   -1.261    -567.7     0.049    n/m       n/m    --              grt-revb-r5.rst
grt-revb-r7     abcc4ab  global       -1.275    -272.3     0.049    0         n/m    --              grt-revb-r5.rst
place-revb-r8   7a209f3  placement    -0.568    -179.3     -0.565   n/m       n/m    903,415         grt-revb-r5.rst
cts-revb-r8     7a209f3  clock tree   -0.850    -405.1     0.051    n/m       n/m    --              grt-revb-r5.rst
grt-revb-r8     7a209f3  global       -0.690    -338.5     0.049    0         n/m    --              grt-revb-r5.rst
place-revb-r9   --       placement    -0.631    -363.3     --       n/m       n/m    --              grt-revb-r5.rst
cts-revb-r9     --       clock tree   -0.879    -458.1     0.050    n/m       n/m    --              grt-revb-r5.rst
grt-revb-r9     --       global       -0.956    -636.6     0.050    0         n/m    --              grt-revb-r5.rst
place-revb-r10  --       placement    -0.900    -454.3     -0.565   n/m       n/m    --              grt-revb-r5.rst
place-revb-r11  --       placement    -0.566    -141.0     -0.574   n/m       n/m    --              grt-revb-r5.rst
cts-revb-r11    --       clock tree   -0.943    -575.8     0.047    n/m       n/m    --              grt-revb-r5.rst
place-revb-r12  19a3076  placement    -0.337    -21.6      -0.605   n/m       n/m    911,693         grt-revb-r12.rst
cts-revb-r12    19a3076  clock tree   -0.549    -130.0     0.046    n/m       n/m    --              grt-revb-r12.rst
grt-revb-r12    19a3076  global       -0.591    -112.3     0.043    0         n/m    --              grt-revb-r12.rst
route-revb-r10  19a3076  detailed     -0.595    -70.9      0.020    0         0      --              grt-revb-r12.rst
place-revb-r13  15e6db6  placement    -0.190    -6.3       -0.590   n/m       n/m    917,983         grt-revb-r13.rst
cts-revb-r13    15e6db6  clock tree   -0.296    -30.9      0.051    n/m       n/m    --              grt-revb-r13.rst
grt-revb-r13    15e6db6  global       -0.225    -4.7       0.051    1         n/m    --              grt-revb-r13.rst
place-r22       ac84fc8  placement    -0.005    -0.005     -0.566   n/m       n/m    867,534         route-revb-r11.rst
cts-r13         ac84fc8  clock tree   -0.111    -0.8       0.048    n/m       n/m    --              route-revb-r11.rst
grt-r13         ac84fc8  global       -0.132    -0.6       0.044    0         n/m    --              route-revb-r11.rst
route-r14       ac84fc8  final        -0.019    -0.077     0.020    0         0      --              route-revb-r11.rst
place-revb-r14  ac84fc8  placement    -0.190    -6.3       -0.590   n/m       n/m    917,983         route-revb-r11.rst
cts-revb-r14    ac84fc8  clock tree   -0.296    -30.9      0.051    n/m       n/m    --              route-revb-r11.rst
grt-revb-r14    ac84fc8  global       -0.225    -4.7       0.051    1         n/m    --              route-revb-r11.rst
route-revb-r11  ac84fc8  final        -0.115    -1.1       0.034    1         0      1,005,500       route-revb-r11.rst
route-revb-r12  2d3f605  final        +0.019    0.0        0.034    1         0      --              route-revb-r12.rst
route-r15       3c8a45a  final        -0.019    -0.077     0.020    0         0      --              release-1.2.rst
route-revb-r13  3c8a45a  final        +0.019    0.0        0.034    1         0      --              release-1.2.rst
cts-p1          --       clock tree   -0.099    -0.3       0.048    n/m       n/m    --              power-r1.rst
grt-p1          --       global       -0.143    -0.3       0.050    0         n/m    --              power-r1.rst
cts-p2          --       clock tree   -0.094    -0.4       0.049    n/m       n/m    --              power-r1.rst
grt-p2          --       global       -0.199    -0.9       0.050    0         n/m    --              power-r1.rst
cts-p3          --       clock tree   -0.073    -0.3       0.047    n/m       n/m    --              power-r1.rst
place-g1        --       placement    +0.006    0.0        -0.575   n/m       n/m    832,588         power-r1.rst
cts-g1          --       clock tree   -2.134    -177.3     0.040    n/m       n/m    --              power-r1.rst
cts-g2          --       clock tree   --        --         --       n/m       n/m    --              power-r1.rst
place-p4        f3c4ef3  placement    -0.005    -0.005     -0.566   n/m       n/m    867,534         power-r1.rst
cts-p4          f3c4ef3  clock tree   -0.094    -0.4       0.049    n/m       n/m    --              power-r1.rst
grt-p4          f3c4ef3  global       -0.199    -0.9       0.050    0         n/m    --              power-r1.rst
place-p5        8f02ba5  placement    -0.450    -41.4      -0.550   n/m       n/m    867,786         power-r1.rst
cts-p5          8f02ba5  clock tree   -0.608    -253.4     0.049    n/m       n/m    --              power-r1.rst
place-revb-p5   8f02ba5  placement    -0.427    -12.4      -0.575   n/m       n/m    --              power-r1.rst
cts-revb-p5     8f02ba5  clock tree   -0.683    -61.7      0.049    n/m       n/m    --              power-r1.rst
place-p6        57946c9  placement    -0.123    -5.4       -0.583   n/m       n/m    869,932         power-r1.rst
cts-p6          57946c9  clock tree   -0.390    -62.5      0.050    n/m       n/m    --              power-r1.rst
grt-p6          57946c9  global       -0.679    -36.4      0.049    1         n/m    --              power-r1.rst
place-revb-p6   57946c9  placement    -0.444    -42.1      -0.577   n/m       n/m    922,902         power-r1.rst
cts-revb-p6     57946c9  clock tree   -0.713    -66.9      0.050    n/m       n/m    --              power-r1.rst
grt-revb-p6     57946c9  global       -1.003    -92.5      0.048    0         n/m    --              power-r1.rst
cts-p7          --       clock tree   -0.499    -78.7      0.050    n/m       n/m    --              power-r1.rst
place-p9        733362e  placement    -0.123    -5.4       -0.583   n/m       n/m    --              power-r1.rst
cts-p9          733362e  clock tree   -0.390    -62.6      0.050    n/m       n/m    --              power-r1.rst
skew-r16        f3c4ef3  skew         +0.000    0.0        0.020    0         0      --              power-r1.rst
resize-r16      f3c4ef3  resize       +0.031    0.0        0.020    0         0      --              power-r1.rst
close-revb-r14  e2d5c14  resize       +0.019    0.0        0.034    1         0      --              power-r1.rst
place-r21       97c0f64  placement    -0.319    -18.6      -0.591   n/m       n/m    893,969         grt-r21.rst
cts-r21         97c0f64  clock tree   -0.426    -9.2       0.051    n/m       n/m    --              grt-r21.rst
grt-r21         97c0f64  global       -1.880    -80.2      0.045    0         n/m    --              grt-r21.rst
place-revb-r15  97c0f64  placement    -0.692    -158.5     -0.568   n/m       n/m    941,888         grt-r21.rst
cts-revb-r15    97c0f64  clock tree   -0.863    -614.8     0.049    n/m       n/m    --              grt-r21.rst
place-r22       97c0f64  placement    -0.347    -17.4      -0.591   n/m       n/m    894,336         grt-r21.rst
place-r23       214ab3d  placement    -0.231    -12.0      -0.592   n/m       n/m    890,384         grt-r21.rst
cts-r23         214ab3d  clock tree   -0.471    -88.4      0.049    n/m       n/m    --              grt-r21.rst
grt-r23         214ab3d  global       -0.330    -47.2      0.041    1         n/m    --              grt-r21.rst
place-revb-r16  214ab3d  placement    -0.816    -10.8      -0.575   n/m       n/m    938,224         grt-r21.rst
cts-revb-r16    214ab3d  clock tree   -0.866    -179.9     0.047    n/m       n/m    --              grt-r21.rst
grt-revb-r16    214ab3d  global       -0.975    -249.9     -0.093   8         n/m    --              grt-r21.rst
place-r24       1555632  placement    -0.231    -12.0      -0.592   n/m       n/m    890,384         route-r24.rst
cts-r24         1555632  clock tree   -0.471    -88.4      0.049    n/m       n/m    --              route-r24.rst
grt-r24         213003b  global       -0.330    -47.2      0.041    1         n/m    --              route-r24.rst
route-r24       213003b  detailed     -0.935    -394.6     0.024    --        0      --              route-r24.rst
place-revb-r17  2161553  placement    -0.816    -10.8      -0.575   n/m       n/m    938,224         route-r24.rst
cts-revb-r17    2161553  clock tree   -0.866    -179.9     0.047    n/m       n/m    --              route-r24.rst
grt-revb-r17    2161553  global       -0.762    -61.4      0.050    0         n/m    --              route-r24.rst
route-revb-r17  2161553  detailed     -0.836    -81.3      -0.029   --        0      --              route-r24.rst
eco-revb-r17    2161553  ECO round 1  -0.936    -71.8      0.023    --        n/m    --              route-r24.rst
place-r25       91488df  placement    -0.737    -275.6     -0.571   n/m       n/m    906,322         route-r24.rst
cts-r25         91488df  clock tree   -0.881    -411.1     0.048    n/m       n/m    --              route-r24.rst
grt-r25         91488df  global       -0.732    -289.0     0.046    0         n/m    --              route-r24.rst
route-r25       91488df  detailed     -0.721    -282.7     -0.008   --        0      --              route-r24.rst
eco-r25         5422313  ECO round 1  -0.728    -242.0     0.030    --        0      --              route-r26.rst
place-r26a      --       placement    -0.585    -183.1     -0.592   n/m       n/m    904,527         route-r26.rst
place-r26       3a116d8  placement    -0.249    -16.3      -0.596   n/m       n/m    914,320         route-r26.rst
cts-r26         3a116d8  clock tree   -0.493    -231.4     0.047    n/m       n/m    --              route-r26.rst
grt-r26         3a116d8  global       -0.187    -15.2      0.050    0         n/m    --              route-r26.rst
place-revb-r18  3a116d8  placement    -0.281    -1.6       -0.594   n/m       n/m    941,055         route-r26.rst
cts-revb-r18    3a116d8  clock tree   -1.158    -30.0      0.047    n/m       n/m    --              route-r26.rst
place-r27       0fe3beb  placement    -0.195    -0.2       -0.514   n/m       n/m    911,934         route-r26.rst
cts-r27         0fe3beb  clock tree   -0.533    -60.2      0.047    n/m       n/m    --              route-r26.rst
grt-r27         0fe3beb  global       -0.379    -22.5      0.050    0         n/m    --              route-r26.rst
place-revb-r19  0fe3beb  placement    failed    --         --       n/m       n/m    --              route-r26.rst
place-r28       ae6e215  placement    -0.616    -3.6       -0.583   n/m       n/m    909,708         route-r26.rst
cts-r28         ae6e215  clock tree   -0.684    -66.7      0.048    n/m       n/m    --              route-r26.rst
grt-r28         ae6e215  global       -0.749    -6.6       0.050    0         n/m    --              route-r26.rst
route-r28       ae6e215  detailed     -0.782    -17.8      -0.065   --        0      --              route-r26.rst
eco-r28         ae6e215  ECO round 1  -0.706    -5.2       0.027    --        0      --              route-r26.rst
eco-r28b        ae6e215  ECO round 2  -0.659    -4.1       0.028    --        0      --              route-r26.rst
skew-r28        ae6e215  clock ECO    -0.415    -9.6       0.015    --        0      --              route-r26.rst
resize-r28      ae6e215  resize       -0.364    -7.0       0.027    --        0      --              final-r28.rst
final-r28       ae6e215  final        -0.368    -6.6       0.026    --        0      --              final-r28.rst
place-revb-r20  ae6e215  placement    -1.127    -6.9       -0.565   n/m       n/m    937,651         route-r26.rst
cts-revb-r20    ae6e215  clock tree   -0.655    -89.8      0.049    n/m       n/m    --              route-r26.rst
grt-revb-r20    ae6e215  global       -0.503    -3.1       0.050    0         n/m    --              route-r26.rst
place-r29       ce6b402  placement    -0.421    -37.4      -0.549   n/m       n/m    912,821         route-r29.rst
cts-r29         ce6b402  clock tree   -0.825    -201.6     0.051    n/m       n/m    --              route-r29.rst
grt-r29         ce6b402  global       -0.406    -76.1      0.049    0         n/m    --              route-r29.rst
route-r29       ce6b402  detailed     -0.512    -125.6     0.006    --        2      --              route-r29.rst
place-revb-r21  ce6b402  placement    -0.051    -0.1       -0.566   n/m       n/m    950,659         route-r29.rst
cts-revb-r21    ce6b402  clock tree   -0.222    -4.6       0.050    n/m       n/m    --              route-r29.rst
grt-revb-r21    ce6b402  global       -0.435    -3.1       0.050    0         n/m    --              route-r29.rst
route-revb-r21  ce6b402  detailed     -0.532    -20.4      -0.008   --        1      --              route-r29.rst
eco-revb-r21    ce6b402  ECO round 2  -0.569    -6.1       0.021    --        0      --              route-r29.rst
eco-revb-r21b   ce6b402  ECO round 3  -0.530    -5.4       0.021    --        0      --              route-r29.rst
skew-revb-r21   ce6b402  clock ECO    -0.262    -3.8       0.019    --        0      --              route-r29.rst
close-revb-r21  ce6b402  resize       -0.248    -2.8       0.022    --        0      --              route-r29.rst
final-revb-r21  ce6b402  final        -0.249    -2.7       0.022    --        0      --              route-r29.rst
place-r30a      caeb639  placement    -0.198    -0.3       -0.584   n/m       n/m    --              route-r29.rst
cts-r30a        caeb639  clock tree   -0.618    -4.2       0.047    n/m       n/m    --              route-r29.rst
grt-r30a        caeb639  global       -0.541    -3.1       0.050    0         n/m    --              route-r29.rst
place-revb-r22  caeb639  placement    -0.450    -156.5     n/m      n/m       n/m    --              route-r29.rst
grt-revb-r22    caeb639  global       -0.367    -40.4      0.051    0         n/m    --              route-r29.rst
place-r31a      9db290d  placement    0.001     0.0        -0.560   n/m       n/m    --              route-r29.rst
cts-r31a        9db290d  clock tree   -0.261    -1.3       0.046    n/m       n/m    --              route-r29.rst
grt-r31a        9db290d  global       -0.042    -0.04      0.051    0         n/m    --              route-r29.rst
route-r31a      9db290d  detailed     -0.112    -0.7       0.020    --        0      --              route-r29.rst
eco-r31a        9db290d  ECO round 2  -0.074    -0.07      0.021    --        0      --              route-r29.rst
eco-r31a-b      9db290d  ECO round 3  +0.001    0.0        0.021    --        0      --              route-r29.rst
skew-r31a       9db290d  clock ECO    +0.009    0.0        0.020    --        0      --              route-r29.rst
close-r31a      9db290d  resize       +0.031    0.0        0.031    --        0      --              route-r29.rst
final-r31a      9db290d  final        +0.031    0.0        0.031    --        0      --              route-r29.rst
place-revb-r23  9db290d  placement    -0.493    -1.4       -0.561   n/m       n/m    --              route-r29.rst
cts-revb-r23    9db290d  clock tree   -0.788    -2.2       0.050    n/m       n/m    --              route-r29.rst
grt-revb-r23    9db290d  global       +0.022    0.0        0.050    0         n/m    --              route-r29.rst
skew-r32a       --       clock ECO    -0.094    -0.2       0.031    --        0      --              route-r32.rst
skew-r32b       efdd9f5  clock ECO    +0.004    0.0        0.020    --        0      --              route-r32.rst
close-r32b      efdd9f5  resize       +0.003    0.0        0.031    --        0      --              route-r32.rst
final-r32b      efdd9f5  final        +0.030    0.0        0.031    --        0      971,867         route-r32.rst
route-revb-r23  9db290d  detailed     -0.235    -21.6      0.006    --        0      --              route-r32.rst
eco-revb-r23    efdd9f5  ECO round 2  -0.154    -2.0       0.029    --        0      --              route-r32.rst
eco-revb-r23b   efdd9f5  ECO round 3  -0.157    -1.8       0.029    --        0      --              route-r32.rst
skew-revb-r23   efdd9f5  clock ECO    -0.121    -1.4       0.008    --        0      --              route-r32.rst
close-revb-r23  c24be3a  resize       +0.021    0.0        0.024    --        0      --              route-r32.rst
final-revb-r23  c24be3a  final        +0.022    0.0        0.024    --        0      996,220         route-r32.rst
place-r34       6adca19  placement    +0.001    0.0        -0.560   n/m       n/m    --              route-r34.rst
cts-r34         6adca19  clock tree   -0.261    -1.3       0.046    n/m       n/m    --              route-r34.rst
grt-r34         6adca19  global       -0.042    -0.04      0.051    0         n/m    --              route-r34.rst
eco-r34         6adca19  ECO round 3  +0.001    0.0        0.021    --        0      --              route-r34.rst
skew-r34        b27aa60  clock ECO    +0.004    n/m        0.020    --        0      --              route-r34.rst
close-r34       b27aa60  resize       +0.003    n/m        0.031    --        0      --              route-r34.rst
final-r34       b27aa60  final        +0.030    0.0        0.031    --        0      --              route-r34.rst
grt-revb-r25    6adca19  global       +0.022    0.0        0.050    0         n/m    --              route-r34.rst
eco-revb-r25    6adca19  ECO round 3  -0.157    n/m        0.029    --        0      --              route-r34.rst
skew-revb-r25   b27aa60  clock ECO    -0.121    n/m        0.008    --        0      --              route-r34.rst
close-revb-r25  b27aa60  resize       +0.021    n/m        0.024    --        0      --              route-r34.rst
final-revb-r25  b27aa60  final        -0.002    -0.007     -0.056   --        0      --              route-r34.rst
grt-r35         14c9e8d  global       -0.167    -3.040     0.050    0         n/m    --              route-r35.rst
route-r35       14c9e8d  detailed     -0.373    -9.644     n/m      --        n/m    --              route-r35.rst
grt-revb-r26    14c9e8d  global       -0.107    -0.223     0.050    0         n/m    --              route-r35.rst
route-revb-r26  14c9e8d  detailed     -0.210    n/m        n/m      --        n/m    --              route-r35.rst
place-r36       2a023c3  placement    -0.302    -6.814     -0.585   n/m       n/m    --              route-r35.rst
cts-r36         2a023c3  clock tree   -0.466    -24.694    0.050    n/m       n/m    --              route-r35.rst
grt-r36         2a023c3  global       -0.055    -0.133     0.050    0         n/m    --              route-r35.rst
eco-r36         2a023c3  ECO round 3  -0.125    n/m        0.054    --        0      --              route-r35.rst
final-r36       2a023c3  final        +0.022    0.0        0.022    --        0      983,470         route-r35.rst
final-r36b      b2cf1ec  final        +0.032    0.0        0.021    --        0      983,218         route-r35.rst
place-revb-r27  2a023c3  placement    -0.246    -3.450     -0.601   n/m       n/m    --              route-r35.rst
cts-revb-r27    2a023c3  clock tree   -0.303    -8.305     0.050    n/m       n/m    --              route-r35.rst
grt-revb-r27    2a023c3  global       -0.017    -0.040     0.051    0         n/m    --              route-r35.rst
eco-revb-r27    2a023c3  ECO round 3  -0.066    n/m        0.025    --        0      --              route-r35.rst
final-revb-r27  2a023c3  final        +0.033    0.0        0.025    --        0      993,651         route-r35.rst
==============  =======  ===========  ========  =========  =======  ========  =====  ==============  ===============

Runs grt-r35 to final-revb-r27 are described in their record; final-r36b
is Rev A's skew stage onward again on eco-r36's database with the flow of
b2cf1ec, which was reverted. Their final figures are the flow's
extraction; the sign-off figures are in the record.
Runs place-r1 and place-r3 to place-r8 were intermediate states of the RTL
that were not committed; run place-r9 has the logic of place-r8. Run cts-r0
was a trial tree on the placed database of place-r10 before the RTL change
that it led to, with its repair stopped; its figure is the repair's start.
Run grt-r0 is the three-iteration global route of the database of cts-r1.
Runs place-r11 to route-r1 are one build of the frozen RTL (3efd9a8) at four
threads, detailed routing at eight. Runs place-r12 to grt-r2 and grt-r3b
used scripts that were committed later, in 816ad00 and 95ed5fd. Runs
place-r14 to grt-r4 were made again on another machine from a clean build
folder and gave the same figures. The runs of record grt-r5 on the tree of
cts-r5 or cts-r7 ran the global routing stage alone. Route-r2's figures
are sign-off's (slow corner setup, fast corner hold, extracted). Route-r3
reached no router violation and stopped in its antenna repair
(DPL-0036), so it has no database. Rev B's runs took the pins of
route-r2; its detailed routing was stopped.
Runs place-r19 to grt-r10 were built in a folder of their own by the flow
of 56159cf with ``SYNTH_UNITS = dir_lane`` given on the command line, the
setting that commit made the default; route-r5 continued from them in the
build folder, with stamps that match commit abbd2cc. Route-r4 routed
grt-r9's database to test the antenna rounds. The figures of route-r5 and
route-revb-r3 are sign-off's (slow corner setup, fast corner hold,
extracted).
Runs place-r20 to route-revb-r4 were built by make in a clean clone of
commit 13bd766 at seven threads, and repeated the figures of place-r19,
cts-r10, grt-r10 and of Rev B's runs to the last digit; the later stages
ran at the commits named, pulled into the same clone, whose scripts for
the earlier stages are unchanged. Runs grt-r11m, cts-r11s, grt-r11s and
place-r20t were trials from those databases in folders of their own (four
or three threads), with the flow's scripts changed as their record says.
The figures of route-r6 and route-revb-r4 are sign-off's; route-revb-r4e
is a trial ECO round on route-revb-r4, with the flow's extraction at the
slow corner's RC.
Route-r7 and route-revb-r5 are the ECO stage of 5a47a61 on route-r6's and
route-revb-r4's routed databases, in the same clone; their figures are the
flow's extraction at the slow corner's RC, and hold is the fast corner's.
Route-r8 and route-revb-r7 are sign-off's figures (runs with ``--record``);
route-revb-r6 stopped in its second ECO round.
Route-r9 to route-r12, route-revb-r8 and route-revb-r9 are the skew stage
(and from route-r11 the resize stage) on route-r8's and route-revb-r7's
databases, in the same clone; their figures are the flow's extraction, and
sign-off's are in their record (route-r12: setup +0.011 ns, SIGNOFF PASS;
route-revb-r9: -0.423 ns). Route-revb-r8 stopped in the legaliser.
Place-r21 to route-r13 were built by make in a clean clone of commit
74e9f26 at seven threads and repeated place-r20, cts-r11, grt-r11 and
route-r6 to the last digit; route-r13's row gives the flow's extraction at
the start of the ECO stage, and its later stages are in the record of run
estimate-r1. Place-revb-r5 to grt-revb-r9 were built at seven threads in
folders of their own, with Rev B's pins from that clone's floorplan; runs
marked -- used a patch or setting that was not committed as run (the
record says which). From place-revb-r7 on, the figures are those of the
corrected estimate of record estimate-r1, which reads the slow corner's
extraction where the earlier estimate read about 0.67 ns better, so they
are not comparable with the rows above them. Grt-revb-r8's patch was
committed with its comments reworded, and ``make miter`` proved the
committed text. Place-revb-r12 to grt-revb-r12 were built at seven threads
from the patch of 19a3076 in a work tree of that commit, with Rev B's pins
from Rev A's floorplan database of the same clean build; place-revb-r13 to
grt-revb-r13 in the same way from the patch of 15e6db6. Route-revb-r10's
row gives the ECO stage's extraction of the routed database; its ECO
rounds and the first pass of its skew stage are in its record, and it
was stopped there. Place-r22 to route-r14 and place-revb-r14 to
route-revb-r11 were built by make at seven threads in clean clones of
commit ac84fc8, whose flow and patch are 15e6db6's, Rev B's with Rev A's
pins from place-r22's floorplan; they repeated place-r21 to grt-r12 and
place-revb-r13 to grt-revb-r13 to the last digit. Route-revb-r11's row
gives its final stage (overflow is that of its global routing), and its
sign-off figures are in its record; route-r14's row gives Rev A's final
stage. Route-revb-r12 rebuilt route-revb-r11's resize stage with the clock
arrival closing, and its final stage, by make in the same clone at commit
2d3f605; its row gives the final stage.
Route-r15 and route-revb-r13 are release 1.2's ``make signoff`` with no
options in a clean clone of commit 3c8a45a at seven threads, the two
layouts side by side; every stage database of each is bit for bit that
of route-r14 and route-revb-r12, so their rows repeat those rows.

Runs cts-p1 to cts-g2 started from release 1.2's placement (place-r22's
database, as rebuilt by route-r15), each in a folder of its own at seven
threads (cts-g2 at four), with the clock tree stage of f3c4ef3 and the
settings that record power-r1 gives; the scripts that ran had that
commit's commands for those settings, and the commit added the options
that they left off. Place-g1 is a placement of the synthesized netlist
with ``CLOCK_GATE_MIN = 4``. Cts-g2 was stopped in its repair, so it has
no figures; cts-p3 and the global routing of cts-g1 were stopped to free
the machine once their power was read.
Place-p4 to grt-p4 were built by make from synthesis at seven threads
with the flow of f3c4ef3 and repeated cts-p2 and grt-p2 to the last digit;
route-p4 continued from them to the end of detailed routing and was
stopped there when the RTL changed. Place-p5 and cts-p5 ran at four threads, and
their Rev B runs at seven with Rev A's pins from place-p5's floorplan;
both were stopped at the clock tree stage once cts-p6 was chosen.
Place-p6 to grt-p6 ran at seven threads from synthesis, and Rev B's p6
runs with Rev A's pins from place-p6's floorplan. Cts-p7 is cts-p6's
placement with the tree buffers sized to their loads (``CTS_BUFFER_LOADS``
of ``sg13g2_buf_4`` up to 45 fF and ``sg13g2_buf_8`` up to 90 fF), run
before the option was limited to making buffers smaller.
Skew-r16 and resize-r16 ran the skew and resize stages alone (``make skew``
and ``make resize`` with their inputs held) on route-r15's ECO and skew
stage databases at seven threads, with the ECO scripts of f3c4ef3, whose
legalisation and rerouting are procedures of ``flow/routing.tcl``; each
database is bit for bit route-r15's of the same stage (``md5sum``), and
each row gives the stage's own estimate before routing.
Place-p9 and cts-p9 are place-p6's synthesis and floorplan placed again
with ``PLACE_AT_LOADS = prt_write_ram*``, at seven threads; their global
routing was stopped, since the move had left the register where it was.
Close-revb-r14 ran Rev B's resize stage with its clock arrival closing
(Rev B's settings, input held) on route-revb-r13's skew stage database at
seven threads, with the scripts of e2d5c14 (the ECO scripts are
f3c4ef3's); its sized and final databases are bit for bit route-revb-r13's
(``md5sum``), so its row repeats route-revb-r13's.
Place-r21 to grt-r21 and Rev B's place-revb-r15 and cts-revb-r15 are
``make layouts`` of the working tree that became 97c0f64, at seven
threads, stopped at detailed routing and at global routing. Place-r22 is
place-r21's synthesis and floorplan placed with ``PLACE_AT_LOADS =
prt_write_ram*`` and loads followed through buffers; its global routing
was stopped. Place-r23 to grt-r23 ran from synthesis at seven threads
with the working tree of 214ab3d, and place-revb-r16 and cts-revb-r16 with
Rev A's pins from place-r21's floorplan; grt-revb-r16 stopped with
GRT-0232 after its design repair, and its row gives the first routing
before repair.
Place-r24 to route-r24 and place-revb-r17 onwards are make layouts of
both levels in a clean clone of main (record route-r24.rst); route-r24's
row is the flow's extraction at the start of the ECO stage, whose first
round stopped (GRT-0116); route-revb-r17's likewise, and eco-revb-r17's
the extraction after Rev B's first round. Place-r25 to route-r25 are a
trial in a folder of their own from route-r24's synthesis, with the
settings of 91488df and ``ESTIMATE_RC = flow/estimate_rc.tcl`` given on
make's command line, which the next commit made the default.
Eco-r25 is route-r25's first ECO round, run by make in a clean clone of
5422313 into which route-r25's stage outputs were copied with their
dates; every stamp up to detailed routing matched the clone's own. Its
row is the extraction at the start of round 2, which stopped (GRT-0116).
The runs r26 to r28 and place-revb-r18 to r20 are trials in clean clones
whose stage inputs are those of the commits named, each at seven threads
beside other runs; place-r26a
was a first form of 3a116d8's register that did not land, and
place-revb-r19's global placement did not converge (GPL-1010, then
DPL-0036 on 1,783 instances).
Place-r29 to route-r29 and place-revb-r21 onwards are ``make layouts`` of
ce6b402 in a clean clone at seven threads; the rows of detailed routing
are the flow's extraction at the start of the ECO stage, and each ECO row
the extraction at the start of the next round. Place-r30a to grt-r30a are
a trial of caeb639 at four threads in a folder of its own, whose figures
``make layouts`` of caeb639 (r30) repeated at seven threads;
place-revb-r22 and grt-revb-r22 are r30's Rev B. Place-r31a onwards are
9db290d's working tree in the trial's folder at seven threads, whose
placement CI's run of 267a150 repeated bit for bit; place-revb-r23 to
grt-revb-r23 are its Rev B, niced beside it.
Skew-r32a (a trial of the skew stage that clocked an SRAM later by a
buffer, its row the final extraction) and r32b are run again from
route-r31a's ECO database; revb-r23 goes on from grt-revb-r23. Their
stages after detailed routing ran in one build folder, into which the
earlier stages were copied with matching stamps, driven by make from a
working tree of efdd9f5's content and, from revb-r23's sizing round on,
from the project's checkout at c24be3a;
each row is the extraction at the start of the next step, and the final
rows' cell areas are sign-off's.
Place-r34 and place-revb-r25 onwards are clean clones at seven threads:
6adca19 through the ECO stage, then b27aa60's ``make layouts`` from the
skew plan on. Each row after detailed routing is the flow's extraction at
the start of the next step (the final rows: the final extraction, hold at
the fast corner); n/m where that step's report gives no TNS. Every figure
of r34 equals r31a's and r32b's, and revb-r25's through its skew stage
equal revb-r23's; final-revb-r25 has the closing stage's clock driver
resize that a759e29 takes out (record ``runs/route-r34.rst``).
