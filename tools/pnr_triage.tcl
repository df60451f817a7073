# where the time of the worst late paths goes, by register, at the slow corner
report_failing_paths -format tsv -slack_max 50 -max_count 40 -scene slow \
  -file $::env(REPORTS_DIR)/place_failing_paths.tsv
