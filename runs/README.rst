..
   ----------------------------------------------------------------------
   README.rst: run table of KOFU-FFE
   ----------------------------------------------------------------------

==================
KOFU-FFE Run Table
==================

Each run that decided something has a record in this folder, named by its
number. The table gives the stage that each run reached and its main
figures. Setup is the worst setup slack at SS and hold the worst hold slack
at any corner, from sign-off's extraction where the stage is final and from
the flow's placement estimate otherwise. Area is the cell area without
fill and taps. ``runs/signoff.csv`` holds the figures that sign-off
compares (its ``record`` check).

.. table:: Runs

   ===  ========  ===================  =========  =====  ========  ========  ===========  =========  ===============
   Run  Level     Stage reached        Setup      TNS    Hold      Overflow  DRC          Area um2   Decided
   ===  ========  ===================  =========  =====  ========  ========  ===========  =========  ===============
   001  tile      synthesis            -105 ps    --     --        --        --           --         ``TAPS`` = 12
                                       (ideal)
   002  tile      detailed placement   +29.8 ps   0      --        0         --           1,988      no guides
   003  tile      routed, views        +24.7 ps   0      +10.1 ps  0         0            2,019      first route
   004  top       routed               --         --     --        0         201 markers  --         pitch on M5
                                                                             then 0                  tracks
   005  top       routed               +90.7 ps   0      +9.1 ps   0         0            2,222      trunk balance
   006  top       routed, drop         --         --     --        0         --           --         mesh density
   007  top       GDS                  --         --     --        --        --           --         merge fix
   008  tile      whole sign-off       +24.7 ps   0      +10.1 ps  0         0            2,019      bench fixes
   009  tile      whole sign-off PASS  +24.7 ps   0      +10.1 ps  0         0            2,019      tile signed off
   010  top       routed, DRC          +88.1 ps   0      +9.6 ps   0         0            --         port bands
   011  both      whole sign-off       +78.7 ps   0      +8.8 ps   0         0            2,192      crossing entry,
                                                                                                        no tile lead
   012  both      whole sign-off PASS  +98.3 ps   0      +5.0 ps   0         0            2,192      signed off
   013  both      whole sign-off PASS  +98.3 ps   0      +5.0 ps   0         0            2,192      release 1.0
   014  both      whole sign-off PASS  +70.4 ps   0      +14.1 ps  0         0            2,187      release 1.1
   015  both      ECO sign-off PASS    +70.4 ps   0      +14.1 ps  0         0            2,187      metal-only
                                                                                                        rehearsal
   016  both      power breakdown      --         --     --        --        --           --         what to gate
   017  both      whole sign-off PASS  +65.3 ps   0      +10.5 ps  0         0            2,232      clock gating,
                                                                                                        -20.3% power
   018  both      whole sign-off PASS  +65.3 ps   0      +10.5 ps  0         0            2,232      release 1.2
   019  both      ECO sign-off PASS    +65.3 ps   0      +10.6 ps  0         0            2,232      metal-only
                                                                                                        rehearsal
   020  both      tree, routed at      +2.8 ps    0      +4.1 ps   0         0            2,293      breakdown at
                  0.800 ns             (tree)                                                           0.800 ns
   021  both      tree, routed         +32.6 ps   0      +6.2 ps   0         0            2,292      tile repair
                                       (tile)                                                           margin 20 ps
   022  top       routed, timing ECO   +20.8 ps   0      +14.0 ps  0         0            2,232      ``cfg_`` paths,
                                                                                                        ECO small steps
   023  tile      tree (trials)        +27.3 ps   0      --        --        --           --         guides and
                                                                                                        skew dropped
   024  both      whole sign-off PASS  +20.2 ps   0      +12.0 ps  0         0            2,232      release 1.3
   025  both      ECO sign-off PASS    +20.2 ps   0      +12.0 ps  0         0            2,232      metal-only
                                                                                                        rehearsal
   026  top       routed, timing ECO   +20.2 ps   0      +14.0 ps  0         --           --         flat port hold,
                                                                                                        driver price
   027  both      whole sign-off PASS  +20.2 ps   0      +12.0 ps  0         0            2,232      release 1.3
   028  both      ECO sign-off PASS    +20.2 ps   0      +12.0 ps  0         0            2,232      metal-only
                                                                                                        rehearsal
   029  both      4.25 GBd sign-off    +161.2 ps  0      +12.0 ps  0         0            2,232      grade
                  PASS                                                                                  configurations
   030  both      whole sign-off PASS  +20.2 ps   0      +12.0 ps  0         0            2,232      release 1.4,
                  in both grades                                                                        both grades
   031  both      ECO sign-off PASS    +20.2 ps   0      +12.0 ps  0         0            2,232      metal-only
                  in both grades                                                                        rehearsal
   032  both      routed, timing ECO   +21.7 ps   0      +14.0 ps  0         0            --         scan order by
                  (trials)             (ECO)                                                            gate, budgets
   033  both      whole sign-off PASS  +21.5 ps   0      +14.0 ps  0         0            2,188      release 1.5
                  in both grades
   034  both      ECO sign-off PASS    +21.5 ps   0      +14.0 ps  0         0            2,188      metal-only
                  in both grades                                                                        rehearsal
   035  both      power breakdown of   --         --     --        --        --           --         release 1.5's
                  release 1.5                                                                           tables
   036  top       routed, timing ECO   +23.5 ps   0      +14.0 ps  0         0            --         budget views,
                  (trials)             (ECO)                                                            gate, ECO
   037  both      whole sign-off PASS  +23.0 ps   0      +14.0 ps  0         0            2,181      release 1.6
                  in both grades
   038  both      ECO sign-off PASS    +23.0 ps   0      +14.0 ps  0         0            2,181      metal-only
                  in both grades                                                                        rehearsal
   039  top       routed, timing ECO   +22.2 ps   0      +11.7 ps  0         0            --         LVT hold
                  (trials)             (ECO)                                                            padding
   040  both      whole sign-off,      +22.1 ps   0      +11.7 ps  0         0            2,185      release 1.7,
                  OPEN at 5.0 GBd                                                                       sustained
                  (tile drop), PASS                                                                     power
                  at 4.25 GBd
   ===  ========  ===================  =========  =====  ========  ========  ===========  =========  ===============
