#!/bin/bash
# route attempts of one round of the functional eco (make eco-func), after its shift
# session has written build/flow/10_func_rROUND_placed.def and _route_nets.txt
#
# usage: flow/eco_route_loop.sh ROUND OUT START_DEF
#   OUT        the spliced def's name in build/flow (10_func_r1 or 10_func)
#   START_DEF  the def that the round starts from, whose markers the check leaves out
# environment: RUN_OPENROAD, PYTHON, TECH_LEF, CELL_LEFS, ATTEMPTS (a list)
#
# 1. held nets over the new cells' pins are freed before the first attempt
#    (scripts/def_shorts.py on the def before the route).
# 2. the first attempts route the changed nets and the freed ones with every other wire
#    held as special wires (flow/eco_route.tcl: a global route, then a detailed route),
#    and scripts/def_splice.py puts their wiring into the stage's def. a route that ends
#    with markers frees the held signal nets that they name and runs again.
# 3. the spliced def is checked for shorts (scripts/def_shorts.py) and by the router's
#    checker against the start def (flow/eco_route.tcl step check,
#    scripts/drc_markers.py): the router checks shorts against special wires but not
#    corner spacing, end-of-line or metal spacing (run 82: 218 corner spacings).
# 4. each later attempt starts from the spliced def and routes again only the nets that
#    the shorts and the new markers name, with the held wiring near their guides FIXED
#    (scripts/def_fixed.py), which the router checks every rule against; the boxes that
#    scripts/drc_markers.py writes around markers then steer only the global route. a
#    route that stops on a pin without access point (DRT-1231) frees the nets of the
#    cells around that pin and runs again.
set -u
round=$1
out=build/flow/$2
start=$3
name=10_func_r$round
base=build/flow/$name
lefs=($CELL_LEFS)

touch ${base}_free_nets.txt ${base}_clear_pins.txt
: > ${base}_none.txt
cp ${base}_route_nets.txt ${base}_rerouted.txt

# held nets over the new cells' pins
if ! $PYTHON scripts/def_shorts.py $TECH_LEF ${base}_placed.def ${base}_route_nets.txt \
        --held ${base}_short_nets.txt --pins "${lefs[@]}" > ${base}_shorts_0.txt; then
    tail -2 ${base}_shorts_0.txt
    if grep -q 'clock nets in shorts' ${base}_shorts_0.txt; then exit 1; fi
    cat ${base}_short_nets.txt >> ${base}_free_nets.txt
fi

mode=first
box=
for attempt in $ATTEMPTS; do
    if [ $mode = first ]; then
        input=${base}_placed.def nets=${base}_route_nets.txt free=${base}_free_nets.txt
    else
        cp $out.def ${base}_prev.def
        input=${base}_prev.def nets=${base}_none.txt free=${base}_redo.txt
    fi
    echo "eco_route_loop: round $round, attempt $attempt from $input, $(sort -u $free | grep -c .) nets freed"
    export ECO_ROUTE_NAME=$name ECO_ROUTE_INPUT=$input ECO_ROUTE_NETS=$nets ECO_ROUTE_FREE=$free
    ECO_ROUTE_STEP=guides $RUN_OPENROAD flow/eco_route.tcl 2>&1 | tee ${base}_guides_$attempt.log
    test ${PIPESTATUS[0]} -eq 0 || exit 1
    if [ $mode = first ]; then
        # the first attempts hold every other wire as special wires
        cp $input ${base}_fixed.def
        : > ${base}_near_nets.txt
    else
        # later attempts route what the check named with the held wiring within 0.228 um
        # of a guide FIXED, so that the router checks every rule against it
        $PYTHON scripts/def_fixed.py $input ${base}_fixed.def ${base}_near_nets.txt ${base}.guide 228 \
            ${base}_routed_nets.txt || exit 1
    fi
    ECO_ROUTE_STEP=route $RUN_OPENROAD flow/eco_route.tcl 2>&1 | tee ${base}_route_$attempt.log
    if [ ${PIPESTATUS[0]} -ne 0 ]; then
        # a pin without access point: the next attempt frees the nets around it
        pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' ${base}_route_$attempt.log)
        if [ -n "$pin" ]; then
            if grep -qxF "$pin" ${base}_clear_pins.txt; then exit 1; fi
            echo "$pin" >> ${base}_clear_pins.txt
            continue
        fi
        grep -q '^eco_route: [0-9]* held nets freed' ${base}_route_$attempt.log || exit 1
        continue
    fi
    cat ${base}_routed_nets.txt >> ${base}_rerouted.txt
    grep -vxF -f $nets ${base}_routed_nets.txt > ${base}_splice_freed.txt
    $PYTHON scripts/def_splice.py $input ${base}_routed.def $nets $out.def ${base}_splice_freed.txt || exit 1

    # shorts against held wires
    : > ${base}_redo.txt
    if ! $PYTHON scripts/def_shorts.py $TECH_LEF $out.def ${base}_rerouted.txt \
            --held ${base}_short_nets.txt --pins "${lefs[@]}" > ${base}_shorts_$attempt.txt; then
        tail -2 ${base}_shorts_$attempt.txt
        if grep -q 'clock nets in shorts' ${base}_shorts_$attempt.txt; then exit 1; fi
        test -s ${base}_short_nets.txt || exit 1
        cat ${base}_short_nets.txt >> ${base}_redo.txt
        mode=later
        continue
    fi

    # the router's checker, on the start def once in the round's box
    if [ -z "$box" ]; then
        box=$($PYTHON scripts/drc_markers.py box $out.def ${base}_rerouted.txt) || exit 1
        ECO_ROUTE_STEP=check ECO_ROUTE_NAME=$name ECO_CHECK_DEF=$start ECO_CHECK_BOX="$box" \
            ECO_CHECK_OUT=${base}_check_start.rpt $RUN_OPENROAD flow/eco_route.tcl 2>&1 | \
            tee ${base}_check_start.log
        test ${PIPESTATUS[0]} -eq 0 || exit 1
    fi
    ECO_ROUTE_STEP=check ECO_ROUTE_NAME=$name ECO_CHECK_DEF=$out.def ECO_CHECK_BOX="$box" \
        ECO_CHECK_OUT=${base}_check_$attempt.rpt $RUN_OPENROAD flow/eco_route.tcl 2>&1 | \
        tee ${base}_check_$attempt.log
    test ${PIPESTATUS[0]} -eq 0 || exit 1
    $PYTHON scripts/drc_markers.py compare ${base}_check_$attempt.rpt ${base}_check_start.rpt $out.def \
        --routed ${base}_rerouted.txt --redo ${base}_redo.txt --keepout ${base}_keepout.txt \
        > ${base}_markers_$attempt.txt
    status=$?
    tail -1 ${base}_markers_$attempt.txt
    case $status in
        0) exit 0 ;;
        1) mode=later ;;
        *) exit 1 ;;
    esac
done
echo "eco_route_loop: round $round not clean after attempts $ATTEMPTS"
exit 1
