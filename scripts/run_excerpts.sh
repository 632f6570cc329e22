#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_excerpts.sh  Stage and sign-off excerpts of a run for runs/
# ----------------------------------------------------------------------------
# Usage: scripts/run_excerpts.sh RUN "HOW THE RUN WAS MADE" [BUILD_ROOT]
# Copies each revision's stage reports from BUILD_ROOT (default build) into
# runs/REV_STAGE.txt under a header line naming the run, and cuts the check
# lines of the sign-off log in BUILD_ROOT/signoff. A missing report stops it.
set -euo pipefail

run="$1"
how="$2"
root="${3:-build}"

header() {
    printf '# build/%s/reports/%s of run %s (%s)%s\n' "$1" "$2" "$run" "$how" "$3"
}

# Stage reports
for rev in vxr_a vxr_b; do
    reports="$root/$rev/reports"
    { header $rev cts.txt ", placement estimate"; cat "$reports/cts.txt"; } > runs/${rev}_cts.txt
    { header $rev global_route.txt ", global-route estimate"; cat "$reports/global_route.txt"; } > runs/${rev}_global_route.txt
    { header $rev route.txt ", flow extraction"; cat "$reports/route.txt"; } > runs/${rev}_route.txt
    { header $rev eco.txt ", flow extraction"; cat "$reports/eco.txt"; } > runs/${rev}_eco.txt

    # Last step of each port-budget report
    for stage in cts eco; do
        file="$reports/${stage}_clock_budget.txt"
        kind=$([ $stage = cts ] && echo "placement estimate" || echo "flow extraction")
        { header $rev ${stage}_clock_budget.txt ", last step, $kind"
          awk '/^== /{block=""} {block=block $0 "\n"} END{printf "%s", block}' "$file"; } \
            > runs/${rev}_${stage}_clock_budget.txt
    done
done

# Sign-off check lines
for rev in vxr_a vxr_b; do
    name=${rev#vxr_}
    log="$root/signoff/signoff_$rev.log"
    [ -f "$log" ] || log="$root/signoff/$rev.log"
    grep -qE "^SIGNOFF (PASS|FAIL)" "$log"
    { printf "# Excerpt of 'signoff run signoff/%s.toml --record -j 7' (run %s, %s), on revision %s's final database of that run: one line per check, the figures and the verdict. A lock check that is not applicable, as in a clone that has no locked copy beside it, is left out\n" \
          $rev "$run" "$how" "${name^^}"
      grep -E "^(PASS|FAIL|N/A|SKIP) |^ +fail |^figures:|^SIGNOFF " "$log" | grep -vE "^N/A +lock "; } > runs/${rev}_signoff.txt
done
