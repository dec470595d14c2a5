# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "gse_query_bcast"
text = ["default: begin"]
reason = "state_q leaves reset as IDLE and takes only the six named states, so no input reaches codes 6 and 7"

[[coverage.exclude]]
module = "gse_expander"
text = ["(unrequested_count != 2'd0) ? request_vertex : step.vertex"]
reason = "in the cluster a tile's adjacency request waits only while the bank port's slice holds an earlier request whose step the expander still holds, so no step is taken while a request waits (the tile bench covers both arms)"
