.. ===========================================================================
.. README.rst
.. Table of the implementation runs of mim_top
.. ===========================================================================

=====================
mim_top run history
=====================

1. Runs
=======

Each run that decided something is listed in the following table, with a
record of its own in this folder. Slacks are setup slacks at SS with 5% OCV,
and hold slacks are with ideal clocks until the clock tree is built. Area is
the area of the standard cells and the 16 SRAMs. A dash marks a figure that
the run did not give.

===========  ==========  ========  ========  =========  ==========  =====  ==========
Run          Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)
===========  ==========  ========  ========  =========  ==========  =====  ==========
synth-trial  synthesis   -55       -2,440    --         --          --     25,233
place-00     placement   --        --        --         --          --     --
place-01     placement   +3.4      0         --         0           --     --
place-02     placement   +6.0      0         -8.1       1           --     26,355
scan-shift   scan shift  --        --        --         --          --     --
===========  ==========  ========  ========  =========  ==========  =====  ==========
