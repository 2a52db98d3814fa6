# clock gates, memory wrappers and the reset synchronizer fold into their parents
setattr -mod -set keep_hierarchy 1 ray_bank* ray_crossbar* warp_scheduler* compaction_planner* \
  compaction_buffer* issue_port* return_port* launch_port* retire_port* lane_map_store* phase_table*
