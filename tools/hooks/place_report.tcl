# Where each failing register's time goes (logic, wire or skew), by laypnr's own report.
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $stage_dir/failing_paths.tsv
