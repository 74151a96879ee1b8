#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and ends with the count line.
# Targets joined by '+' (a+b) run side by side, each with its own log, and the next step waits
# for all of them.
label=${STEPS_LABEL:-ci}
mkdir -p "build/$label"
passed=0
failed=0
missed=()

run_one() {
    local step=$1
    local log="build/$label/$step.log"
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        echo PASS >"build/$label/$step.verdict"
    else
        echo FAIL >"build/$label/$step.verdict"
    fi
    echo $(( $(date +%s) - start )) >>"build/$label/$step.verdict"
}

for group in "$@"; do
    IFS=+ read -r -a steps <<<"$group"
    for step in "${steps[@]}"; do
        run_one "$step" &
    done
    wait
    for step in "${steps[@]}"; do
        { read -r verdict; read -r seconds; } <"build/$label/$step.verdict"
        log="build/$label/$step.log"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            missed+=("$step")
        fi
        printf '%-5s %-28s %5ds  %s\n' "$verdict" "$step" "$seconds" "$log"
        if [ "$verdict" = FAIL ]; then
            tail -25 "$log" | sed 's/^/      /'
        fi
    done
done
[ ${#missed[@]} -gt 0 ] && echo "failed steps: ${missed[*]}"
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
