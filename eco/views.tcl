# Partition views of a 1,000 ps layout: the flow's views stage, on ECO_THREADS threads

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count $::env(ECO_THREADS)
}
source flow/final_views.tcl
