# The base configuration with a patience of 15, for the mutant check's no-effect proofs. The run showed that the
# proofs keep their own CPU limit (20 s and 32 s) whatever the patience.
include = "signoff/sheathbill_pb.toml"
name = "sheathbill_pb-proof"
patience = 15
