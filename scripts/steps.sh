failed=()

# Each script defines step_banner, which prints the line that opens a step.
# A failed step does not stop the ones after it.
#
# With steps_dir set, a step writes its output to a log there, prints its
# verdict lines, and leaves its exit status beside the log, so that steps
# run side by side in separate processes are judged together.
step_file() {
    local name=${1//[^A-Za-z0-9]/_}
    echo "$steps_dir/${name//__/_}"
}

step() {
    local name=$1 status=0 file
    shift
    step_banner "$name"
    if [[ -n ${steps_dir:-} ]]; then
        file=$(step_file "$name")
        mkdir -p "$steps_dir"
        rm -f "$file.status"
        "$@" > "$file.log" 2>&1 || status=$?
        grep -E '^ *(SIGNOFF|CHECK|HANDOFF|SEEN|NOT SEEN)' "$file.log" | tail -n 40
        echo "$status" > "$file.status"
        echo "$name: exit $status, log $file.log"
    else
        "$@" || status=$?
    fi
    ((status == 0)) || failed+=("$name")
    return "$status"
}

# $1 the words before each failed step's name, $2 the line when all passed,
# then the steps to judge by their records in steps_dir. A step without a
# record never ran.
steps_verdict() {
    local fail=$1 pass=$2 name file
    shift 2
    for name in "$@"; do
        file=$(step_file "$name").status
        if [[ ! -f $file ]]; then
            failed+=("$name (not run)")
        elif [[ $(< "$file") != 0 ]]; then
            failed+=("$name")
        fi
    done
    if ((${#failed[@]})); then
        for name in "${failed[@]}"; do
            echo "$fail: $name"
        done
        exit 1
    fi
    echo "$pass"
}
