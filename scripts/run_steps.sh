#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and ends with the count line.
label=${STEPS_LABEL:-ci}
mkdir -p "build/$label"
passed=0
failed=0
missed=()
for step in "$@"; do
    log="build/$label/$step.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
        missed+=("$step")
    fi
    printf '%-5s %-28s %5ds  %s\n' "$verdict" "$step" $(( $(date +%s) - start )) "$log"
    if [ "$verdict" = FAIL ]; then
        tail -25 "$log" | sed 's/^/      /'
    fi
done
[ ${#missed[@]} -gt 0 ] && echo "failed steps: ${missed[*]}"
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
