Flat timing
===========

``make flat-timing FLAT_VIEWS=flat`` times the routed top netlist with the four routed bank netlists in OpenSTA, each bank with its own parasitics (``read_spef -path u_bankN``), in every mode at the slow and fast corners, one session each. The parasitics are the flow's own extraction of each level (6_final.spef). It ran on the databases of commit 1b3367d, about four minutes a session at 243,000 instances.

::

    flat      func  fast setup   -615.1 ps TNS   -10446.9 ps (33) | hold    -89.1 ps TNS    -2745.0 ps (85) | crossing setup -615.1 | crossing hold -19.7
    flat      func  slow setup   -814.6 ps TNS   -50869.4 ps (515) | hold    -88.7 ps TNS    -1318.2 ps (31) | crossing setup -814.6 | crossing hold 22.8
    flat      mbist fast setup   -615.1 ps TNS   -10446.9 ps (33) | hold    -89.1 ps TNS    -2745.0 ps (85) | crossing setup -615.1 | crossing hold -19.7
    flat      mbist slow setup   -814.6 ps TNS   -50869.4 ps (515) | hold    -88.7 ps TNS    -1318.2 ps (31) | crossing setup -814.6 | crossing hold 22.8
    flat      shift fast setup    944.0 ps TNS        0.0 ps (0) | hold   -112.4 ps TNS    -3975.8 ps (101) | crossing setup 4787.8 | crossing hold -19.7
    flat      shift slow setup    753.1 ps TNS        0.0 ps (0) | hold   -169.1 ps TNS    -3059.3 ps (48) | crossing setup 4591.1 | crossing hold 22.8

The worst setup path crosses a bank boundary: it leaves u_bank3 at scan_out[7] and reaches the top's scan_out[31], as in the top's own sign-off (-830 ps there). Hold across the boundary is -19.7 ps at the fast corner flat, which the top alone, timing the banks through their views, does not show. The remaining setup misses are the SI links that shift repair lengthened and the top's own registers, and the hold misses match the top's sign-off within a picosecond. The check fails, as it must while any slack is negative.

Not run: the level views (``FLAT_VIEWS=attn_top attn_bank``) beside the flat one, and sign-off's own extracted parasitics at maximum and minimum RC.

The figures above counted the top's port budgets from the mean clock arrival of both levels' registers. Since the seventh pass of the closure record (runs/closure.rst, The make-built top, seventh pass), the flat session counts them from the registers that the top-alone session of its mode and corner chose, as the top's sign-off does, and its later figures are in runs/own_checks.rst.
