=======================
R038 measurement scripts
=======================

The scripts that made the measurements of runs/R038 on R037's final
database, as they were run from the repository's root. They read their
inputs from environment variables (each script's header names them) and
change nothing on disk but the reports that they print. ``rt.tcl``,
``regsz.tcl``, ``regsz2.tcl`` and ``vt.tcl`` ran in openroad on the final
DEF and sign-off's extraction; ``tree.tcl``, ``regs.tcl``, ``lag.tcl`` and
``port_leaves.tcl`` in the router on the final database; ``tree_repair.tcl``
in the router through the stock flow's ``run`` target. They are not part of
the build or CI.
