Runs
====

Each run that decided something has a record here. Figures are from the slow corner with 5% derates and ideal clocks unless a record says otherwise; the macros have a typical view only, so every timing figure is an estimate. Nothing has been routed yet, so overflow and DRC counts are not available.

======================== ========== ======= ========= ======== ========= ==================== ============ ======================
Run                      Stage      WNS ps  TNS ps    Hold ps  Overflow  DRC                  Area um2     Record
======================== ========== ======= ========= ======== ========= ==================== ============ ======================
bank, LANES 8, 150x151   placed     +14.0   0         -0.2     not run   not run              7,960 cells  placement.rst
bank, LANES 4, 150x151   placed     -0.5    -0.5      -0.2     not run   not run              6,290 cells  placement.rst
bank, LANES 4, 167x167   placed     +7.3    0         -0.2     not run   not run              6,296 cells  placement.rst
bank, LANES 4, final     placed     +2.2    0         -0.1     not run   not run              6,296 cells  placement.rst
top, LANES 8, 310x404    placed     +36.7   0         -0.2     not run   not run              5,463 cells  placement.rst
top, LANES 4, first      placed     -2080   -4.3e6    n/a      not run   not run              n/a          placement.rst
top, LANES 4, stitch     placed     -89.0   -231.9    0.0      not run   not run              4,915 cells  placement.rst
top, LANES 4, final      placed     +4.3    0         0.0      not run   not run              4,915 cells  placement.rst
======================== ========== ======= ========= ======== ========= ==================== ============ ======================

* synthesis.rst: cell counts of the first syntheses and the choice of LANES = 4.
* placement.rst: the placed runs of both levels and the floorplan check.
* throughput.rst: the read-out rework and the workload figures.
* mutants.rst: mutant bars and the survivors that no test at the ports can reach.

Pictures of the placed levels: attn_bank_place.png and attn_top_place.png (macros blue, M6 bus bands green, pins red).
