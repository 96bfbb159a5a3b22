# ----------------------------------------------------------------------
# workload.sustained.toml: power over the sustained part of the workload
# ----------------------------------------------------------------------

# Power, and the drop at that power, are taken from 16 cycles after the
# samples start to the end of the 2,400 cycles of samples, while all eight
# lanes run at full rate (specification, section 10.1). The bench prints
# both times as figures. Every sign-off of both levels and grades takes
# this window; each configuration's .whole.toml takes its place in a run
# of the power check alone on the whole run (make power-whole), on which
# the breakdown judges the energy goals.
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"
