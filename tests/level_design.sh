# Level and design file reading for the test scripts

# Take a leading --level LEVEL
# Every check in this file calls the fail function of the sourcing script. A function cannot shift its caller's
# arguments, so the caller shifts them by option_words.
take_level() {
  level=${LEVEL:-leeboard_tr}
  option_words=0
  if [ "${1:-}" = --level ]; then
    [ $# -ge 2 ] || fail "$usage"
    level=$2
    option_words=2
  fi
}

# Take the arguments of a bench script: [--level LEVEL] [--out FOLDER] RTL_FOLDER [+PLUSARG ...]
take_bench_arguments() {
  level=${LEVEL:-leeboard_tr}
  out=""
  while [ "${1:-}" = --level ] || [ "${1:-}" = --out ]; do
    [ $# -ge 2 ] || fail "$usage"
    [ "$1" = --level ] && level=$2 || out=$2
    shift 2
  done
  [ $# -ge 1 ] || fail "$usage"
  rtl=$1
  shift
  [ -d "$rtl" ] || fail "$rtl is not a folder"
  plusargs=("$@")
}

# List items of the level's design file
# Arguments are [--rtl FOLDER] ITEM..., one listing line per value, named by its item. With --rtl, the RTL files and
# include folders under rtl are taken from FOLDER. A listed macro must match MACRO when MACRO is set.
read_design() {
  local rtl=""
  if [ "${1:-}" = --rtl ]; then
    rtl=$2
    shift 2
  fi
  [ -s signoff/$level.toml ] || fail "no signoff/$level.toml for level $level"
  listing=$(python3 -c 'import json, sys, tomllib
level, rtl, *items = sys.argv[1:]
name = tomllib.load(open(f"signoff/{level}.toml", "rb"))["design"]
design = json.load(open(name))
top = design["top"]
if top != level:
    sys.exit(f"{name} describes {top}, not {level}")
bench = design["bench"]

def moved(path):
    if rtl and (path == "rtl" or path.startswith("rtl/")):
        return rtl + path.removeprefix("rtl")
    return path

def only(values, message):
    if len(values) != 1:
        sys.exit(f"{name} {message}")
    return values[0]

print("design", name)
for item in items:
    match item:
        case "top":
            print("top", top)
        case "rtl":
            for path in design["files"]:
                print("rtl", moved(path))
        case "inc":
            for path in design["inc"]:
                print("inc", moved(path))
        case "define":
            for define in design.get("defines") or []:
                print("define", define)
        case "bench":
            for path in bench["files"]:
                print("bench", path)
        case "bench_inc":
            for path in bench.get("inc") or []:
                print("bench_inc", path)
        case "bench_define":
            for define in bench.get("defines") or []:
                print("bench_define", define)
        case "run":
            for words in bench["plusargs"]:
                print("run", words)
        case "clock":
            for clock in design["clocks"]:
                print("clock", clock["port"], clock["period_ns"])
        case "table":
            print("table", bench["data"][0])
        case "coefficients":
            tables = [path for path in bench["data"] if path.endswith(".hex")]
            print("coefficients", only(tables, f"lists {len(tables)} coefficient tables, one expected"))
        case "top_file":
            tops = [path for path in design["files"] if path.endswith(f"/{level}.sv")]
            print("top_file", only(tops, f"lists no {level}.sv"))
        case "macro":
            macros = design["macros"]
            print("macro", only(macros, f"lists {len(macros)} macros, one expected"))
        case _:
            sys.exit(f"no design item {item}")' "$level" "$rtl" "$@") || fail "cannot read the design of $level"
  design_file=$(listed design)
  macro=$(listed macro)
  [ -z "$macro" ] || [ -z "${MACRO:-}" ] || [ "$MACRO" = "$macro" ] \
    || fail "MACRO is $MACRO, but $design_file lists $macro for $level"
}

# Print the values of one item of the listing
listed() {
  awk -v item=$1 '$1 == item {$1 = ""; print substr($0, 2)}' <<< "$listing"
}

# List the bench build around the RTL folder
read_bench_design() {
  read_design --rtl "$rtl" rtl inc bench bench_inc define bench_define run clock
  rtl_files=$(listed rtl)
  bench_files=$(listed bench)
  options=$(awk '$1 == "inc" || $1 == "bench_inc" {print "+incdir+" $2} $1 == "define" || $1 == "bench_define" {print "-D" $2}' <<< "$listing")
}

# Check the bench inputs and take the runs and the taps
# The plusargs given, when there are any, make up the one run instead of the runs of the design file.
take_runs_and_taps() {
  local file top_file
  for file in $rtl_files $bench_files; do
    [ -s $file ] || fail "$file missing or empty"
  done
  if [ ${#plusargs[@]} -gt 0 ]; then
    runs=("${plusargs[*]}")
  else
    mapfile -t runs < <(listed run)
  fi
  [ ${#runs[@]} -gt 0 ] || fail "no run to make"
  top_file=$(listed rtl | grep "/$level.sv$")
  [ -n "$top_file" ] || fail "$design_file lists no $level.sv"
  read_taps "$top_file"
}

# Read the TAPS parameter of the top RTL file
read_taps() {
  taps=$(sed -n 's/^ *parameter int TAPS = \([0-9]\+\)$/\1/p' $1)
  [ $(wc -w <<< "$taps") -eq 1 ] || fail "cannot read the TAPS parameter of $1"
}

# Check that a netlist holds the level's top
# The second argument, when given, names the netlist in the message.
netlist_top() {
  grep -q "^module $top\b" $1 || fail "${2:-$1} holds no module $top, so it is not a netlist of level $level"
}

# Check that a netlist instantiates the level's macro and no other
netlist_macro() {
  macros_used=$(grep -oE '^ *fakeram[A-Za-z0-9_]* ' $1 | sort | uniq -c | awk '{print $2 " " $1}' | paste -sd' ')
  [ "${macros_used%% *}" = "$macro" ] && [ $(wc -w <<< "$macros_used") -eq 2 ] \
    || fail "${2:-$1} instantiates '$macros_used', not $macro alone"
}
