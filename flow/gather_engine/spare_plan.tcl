# gather_engine spare clusters (specification, "Spare cells"): unit and number of clusters drawn to
# its cells, then clusters spread over the rest of the standard-cell area
set spare_anchors {sequencer 4 registers 3 expander 4 packer 3}
set spare_spread 26
# Candidate points on a coarser grid than the slice's, over the top's larger core
set spares::grid 4.32
