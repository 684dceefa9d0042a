failed=()

# Each script defines step_banner, which prints the line that opens a step.
# A failed step does not stop the ones after it.
step() {
    local name=$1
    shift
    step_banner "$name"
    "$@" || failed+=("$name")
}

# $1 the words before each failed step's name, $2 the line when all passed
steps_verdict() {
    local name
    if ((${#failed[@]})); then
        for name in "${failed[@]}"; do
            echo "$1: $name"
        done
        exit 1
    fi
    echo "$2"
}
