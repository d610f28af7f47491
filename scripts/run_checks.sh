#!/usr/bin/env bash
set -u
passed=0
failed=0
failed_names=()
log_dir=${CHECK_LOG_DIR:-build/ci}
mkdir -p "$log_dir"

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    echo "=== $name: $command"
    start=$(date +%s)
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
        tail -n 40 "$log_dir/$name.log"
    fi
    echo "=== $name: $result in $(( $(date +%s) - start )) s"
done

[ $failed -eq 0 ] || echo "failed checks: ${failed_names[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
