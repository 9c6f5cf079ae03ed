#!/usr/bin/env bash
# Formal check of the miss-queue waiter mutant
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=$(mkdir -p "${FORMAL_DIR:-$root/build/formal}" && cd "${FORMAL_DIR:-$root/build/formal}" && pwd)
seconds=${FORMAL_SECONDS:-600}
depth=${FORMAL_DEPTH:-12}
mutation=${FORMAL_MUTATION:-waiter}
export TMPDIR=/tmp

# Choose the mutation. The control case stops a new lookup that misses from taking its
# entry in the miss queue, which changes the lookup side after the first miss, so its
# check must fail. Its registers are reset first, so nothing differs in the reset cycles.
case $mutation in
  waiter)  line=129; from="s2_qpn == s1_qpn"; to="1'b0"; mutant="-D DROPS_MATCH" ;;
  control) line=168; from="has_free";         to="1'b0"; mutant="" ;;
  *) echo "formal: unknown mutation $mutation"; exit 2 ;;
esac
echo "formal: mutation $mutation, ctx_miss_queue.sv line $line, '$from' stuck at $to"
echo "formal: work folder $work"

# Copy the miss queue under a new name with the one expression replaced
sed -e 's/^module ctx_miss_queue /module mutant_ctx_miss_queue /' \
    -e "${line}s/$from/$to/" "$root/rtl/ctx_miss_queue.sv" > "$work/mutant_ctx_miss_queue.sv"
changed=$(diff "$root/rtl/ctx_miss_queue.sv" "$work/mutant_ctx_miss_queue.sv" | grep -c '^>')
if [ "$changed" -ne 2 ] || ! sed -n "${line}p" "$work/mutant_ctx_miss_queue.sv" | grep -qF "$to"; then
  echo "formal: FAIL the mutation did not apply to line $line"
  exit 1
fi

# Cut the units that the lookup side does not need, at their outputs. Their outputs then
# take any value, which covers whatever the real units send.
cuts=""
for pair in ctx_update_pipe:u_update ctx_log:u_log ctx_prefetch:u_prefetch ctx_spill:u_spill \
            ctx_unpacker:u_unpacker ctx_fill_buffer:u_fill_buffer ctx_store:u_store \
            ctx_ring_node:u_ring_node ctx_passthrough:u_passthrough ctx_response_queue:u_response; do
  outputs=$(awk '/^module/ {h = 1} h && /^\);/ {exit} h && /^ *output/ {sub(/,.*$/, ""); n = split($0, w, " "); print w[n]}' \
            "$root/rtl/${pair%%:*}.sv")
  for output in $outputs; do
    cuts="$cuts w:original.${pair##*:}.$output"
  done
done
cuts="$cuts w:original.u_directory.own_dirty4"

# Build one model: NAME TOP SOURCE DEFINES
build() {
  local name=$1 top=$2 source=$3 defines=$4
  local dir=$work/$name
  mkdir -p "$dir"
  rm -f "$dir/model.json"
  cat > "$dir/model.ys" <<EOF
read_slang -I $here $here/cells.sv $(ls "$root"/rtl/*.sv | tr '\n' ' ') $work/mutant_ctx_miss_queue.sv $here/$source --top $top $mutant $defines
hierarchy -top $top
proc
cutpoint $cuts
opt_clean
memory -nomap -nordff
memory_map t:\$mem_v2 c:*u_macro* %d
opt_clean
write_json $dir/raw.json
EOF
  yosys -q -l "$dir/model.log" "$dir/model.ys" > /dev/null || { echo "formal: FAIL $name did not build, see $dir/model.log"; return 1; }

  # Free the deselected tag reads before the other undefined values become 0. Copy B feeds
  # only the cut update side and is removed, so two macros remain, and none in the miss
  # queue check alone.
  local macros=2
  [ "$top" = same_matches ] && macros=0
  python3 "$here/free_reads.py" "$dir/raw.json" "$dir/reads.json" "$top" $macros > "$dir/reads.log" || return 1
  cat > "$dir/flat.ys" <<EOF
read_json $dir/reads.json
setundef -zero
dffunmap
select -count t:\$anyseq
write_json $dir/flat.json
EOF
  yosys -q -l "$dir/flat.log" "$dir/flat.ys" > /dev/null || { echo "formal: FAIL $name did not flatten, see $dir/flat.log"; return 1; }
  python3 "$here/clock_gates.py" "$dir/flat.json" "$dir/gated.json" "$top" > "$dir/gates.log" || return 1
  python3 "$here/merge.py" "$dir/gated.json" "$dir/model.json" "$top" \
    'm_lookup.=original.u_lookup.,m_miss.=original.u_miss.,m_allocator.=original.u_allocator.' \
    'm_miss\.waiter_match,m_miss\.fill\[\d+\]' > "$dir/merge.log" || return 1
  echo "formal: $name built, $(cut -d' ' -f2- "$dir/reads.log"), $(grep -o '[0-9]* objects' "$dir/flat.log" | cut -d' ' -f1) free value cells"
}

# Write the sby file of one check: NAME TOP MODE DEPTH
task() {
  cat > "$work/$1/check.sby" <<EOF
[options]
mode $3
depth $4

[engines]
smtbmc yices

[script]
read_json model.json
prep -top $2

[files]
model.json
EOF
}

# Give the steps that a bounded run cleared before it stopped: DIR
reached() {
  local step
  step=$(grep -o 'Checking assertions in step [0-9]*' "$1/sby.log" | tail -n 1 | grep -o '[0-9]*$')
  if [ -n "$step" ] && grep -q 'mode bmc' "$1/check.sby"; then
    echo ", no failure in steps 0 to $((step - 1))"
  fi
}

# Run one check and report PASS, FAIL or UNDECIDED: NAME
run() {
  local name=$1 dir=$work/$1 start=$SECONDS status
  rm -rf "$dir/check"
  (cd "$dir" && timeout "$seconds" sby -f check.sby > sby.log 2>&1)
  status=$?
  case $status in
    0) echo "PASS" > "$dir/result" ;;
    2) echo "FAIL, trace in $(ls "$dir"/check/engine_0/trace*.vcd 2>/dev/null | head -n 1)" > "$dir/result" ;;
    4) echo "UNDECIDED, the induction step failed" > "$dir/result" ;;
    124) echo "UNDECIDED, no result in $seconds s$(reached "$dir")" > "$dir/result" ;;
    *) echo "UNDECIDED, sby status $status" > "$dir/result" ;;
  esac
  echo "formal: $name $(cat "$dir/result") ($((SECONDS - start)) s)"
}

# Name the checks: NAME, TOP, SOURCE and the checks it asserts after the ones it assumes.
# Each layer is proved by induction assuming the layers before it, so that together they
# form one inductive invariant of the original, on which the miter rests.
invariants="CHECK_ORDER CHECK_WAKE CHECK_TAGS CHECK_SAME"
steps="CHECK_WAIT CHECK_HIT CHECK_OLDER CHECK_SET"
defines() {
  local assumed=$1 asserted=$2 flags="" macro
  for macro in $assumed; do flags="$flags -D $macro=assume"; done
  for macro in $asserted; do flags="$flags -D $macro=assert"; done
  echo "$flags"
}
checks=(
  "order block_check block_check.sv $(defines "" CHECK_ORDER)"
  "wake block_check block_check.sv $(defines CHECK_ORDER CHECK_WAKE)"
  "tags block_check block_check.sv $(defines "CHECK_ORDER CHECK_WAKE" CHECK_TAGS)"
  "same same_matches same_matches.sv"
  "wait block_check block_check.sv $(defines "$invariants" CHECK_WAIT)"
  "hit block_check block_check.sv $(defines "$invariants" CHECK_HIT)"
  "older block_check block_check.sv $(defines "$invariants" CHECK_OLDER)"
  "set block_check block_check.sv $(defines "$invariants" CHECK_SET)"
  "line block_check block_check.sv $(defines "$invariants $steps" CHECK_LINE)"
  "miter miss_queue_miter miss_queue_miter.sv $(defines "$invariants $steps CHECK_LINE" "")"
  "bounded miss_queue_miter miss_queue_miter.sv $(defines "CHECK_ORDER CHECK_WAKE CHECK_TAGS" "")"
)

# Build the models, three at a time
echo "formal: building the models"
count=0
for check in "${checks[@]}"; do
  read -r name top source flags <<< "$check"
  build "$name" "$top" "$source" "$flags" &
  count=$((count + 1))
  if [ $((count % 3)) -eq 0 ]; then
    wait
  fi
done
wait
for check in "${checks[@]}"; do
  read -r name top _ <<< "$check"
  if [ ! -f "$work/$name/model.json" ]; then
    echo "formal: FAIL model $name is missing"
    exit 1
  fi
  if [ "$name" = bounded ]; then
    task "$name" "$top" bmc "$depth"
  else
    task "$name" "$top" prove 1
  fi
done

# Prove the layers, three at a time
echo "formal: proving the invariants of the original lookup side"
run order &
run wake &
run tags &
wait
echo "formal: proving the steps behind the dropped waiter match"
run same &
run wait &
run hit &
wait
run older &
run set &
echo "formal: proving that the lookup finds the same wait without the dropped match"
run line &
wait
echo "formal: proving the mutant's lookup side equal to the original, and checking it from reset for $depth cycles"
run miter &
run bounded &
wait

# Summarize
verdict=0
for name in order wake tags same wait hit older set line miter; do
  grep -q '^PASS' "$work/$name/result" || verdict=1
done
if [ $verdict -eq 0 ]; then
  echo "formal: PASS the mutant is equivalent to the original at the block's ports"
else
  echo "formal: FAIL the mutant is not proved equivalent (bounded check: $(cat "$work/bounded/result"))"
fi
exit $verdict
