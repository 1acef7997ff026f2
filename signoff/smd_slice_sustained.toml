# power over the sustained traffic of the workload run alone, after the table
# loads. The release judges power over the whole run with smd_slice.toml, so
# this file is only run by hand with --only power, and CI never reads it.
include = "signoff/smd_slice.toml"

# cycles 5561 to 9532, in which all three output streams move. Cycle n of the
# bench has its rising edge at 0.354 + 0.709 n ns, and the window moves
# whenever the workload's cases change.
[power]
from_ns = 3943.103
to_ns = 6758.542
