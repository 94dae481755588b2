Runs
====

One row for each run of the flow that decided something. Slacks are at ss 1.60 V 100 C in
``func`` unless noted, with the SRAM's typical-only model derated by 10%, so every figure that
passes through a macro is an estimate. Placement figures use ideal clocks and placement parasitics.

=====================  =======  ==========  ========  ========  =========  ========  ===  ===============
Run                    Commit   Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area (um2)
=====================  =======  ==========  ========  ========  =========  ========  ===  ===============
``place_23taps_area``  f568acd  placement   +0.29     0         +0.14      not run   --   505,067
``place_19taps_ks``    09cf403  placement   -0.174    -0.174    +0.14      not run   --   454,062
``cts_19taps``         0e90f00  clock tree  -0.223    -0.343    +0.034     not run   --   --
=====================  =======  ==========  ========  ========  =========  ========  ===  ===============

Records: ``synthesis_and_taps.rst`` (the first two rows), ``cts_19taps.rst``. Hold is the worst
of the two corners.
