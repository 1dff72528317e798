# gather_slice spare clusters (specification, "Spare cells"): unit and number of clusters drawn to
# its cells, then clusters spread over the rest of the standard-cell area
set spare_anchors {request_queue 2 value_lane 1 offset_lane 1}
set spare_spread 2
