# Failing paths by cause
report_failing_paths -format tsv -max_count 2000 -file $build/reports/${stage}_failing.tsv
