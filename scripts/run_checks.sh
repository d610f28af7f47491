#!/usr/bin/env bash
# Runs each step "name=command" in turn, with its output in CHECK_LOG_DIR/name.log, and ends with one
# line "ci: N passed, N failed". A step written "&name=command" starts at once beside the ones after it
# and is counted when it ends; the script waits for every such step before its last line.
set -u
passed=0
failed=0
failed_names=()
log_dir=${CHECK_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
background_names=()
background_pids=()
background_starts=()

count() {
    local name=$1 status=$2 start=$3 end=${4:-$(date +%s)}
    if [ "$status" -eq 0 ]; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
        tail -n 40 "$log_dir/$name.log"
    fi
    echo "=== $name: $result in $(( end - start )) s"
}

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    if [ "${name:0:1}" = "&" ]; then
        name=${name:1}
        echo "=== $name (beside the next steps): $command"
        rm -f "$log_dir/$name.end"
        (bash -c "$command" > "$log_dir/$name.log" 2>&1; status=$?; date +%s > "$log_dir/$name.end"; exit $status) &
        background_names+=("$name")
        background_pids+=($!)
        background_starts+=("$(date +%s)")
        continue
    fi
    echo "=== $name: $command"
    start=$(date +%s)
    bash -c "$command" > "$log_dir/$name.log" 2>&1
    count "$name" $? "$start"
done

for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    status=$?
    end=$(cat "$log_dir/$name.end" 2>/dev/null || date +%s)
    count "$name" "$status" "${background_starts[$index]}" "$end"
done

[ $failed -eq 0 ] || echo "failed checks: ${failed_names[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
