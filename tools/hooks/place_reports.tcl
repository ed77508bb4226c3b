# worst path of each register, with its logic, buffer and wire delay and its length
report_failing_paths -format tsv -slack_max 150 -max_count 200 -file $out/place_worst.tsv
