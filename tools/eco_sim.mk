# Release 1.1 testbench in Poppy, four-state: make eco-bench [REV=base|final|both]

PYTHON ?= python3

ECO_BENCH_DIR = build/eco1/bench
ECO_BENCH_SOURCE = $(ECO_SOURCE_DIR)
ECO_BENCH_TB = $(ECO_BENCH_SOURCE)/tb/srv6_gateway_tb.sv
ECO_BENCH_TOP = srv6_gateway_tb
ECO_BENCH_PERIOD = +period_ns=0.741
ECO_BENCH_DEFINE_base =
ECO_BENCH_DEFINE_final = +define+SRH_THIRD_TLV
ECO_POPPY = poppy sim --top $(ECO_BENCH_TOP) --seed 1 --threads 1 --build-threads 1

# both revisions unless REV is given
ECO_BENCH_REVISIONS = $(if $(filter command line environment,$(origin REV)),$(if $(filter both,$(REV)),base final,$(REV)),base final)

eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The patched bench on release 1.0's RTL must fail on the Protocol Type mapping and on nothing
# else. Every error it prints is a beat 0 whose only wrong byte is SRH Next Header 59 for 137, a
# metadata word whose only wrong bit is malformed set, or a FLAGGED counter above the bench's count.
# The bench prints only its first 40 errors, so the total must also equal what the vectors give:
# per 0x8847 header, beat 0 on a hit and both metadata words with Ver 0, and a counter per lane.
define ECO_MAPPING_CHECK
import re
import sys

revision, path, vectors = sys.argv[1:4]
lines = [line.rstrip("\n") for line in open(path, errors="replace") if not line.startswith("- ")]
problems = []
found = {"data": 0, "user": 0, "counter": 0}
total = "?"


def number(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


if not lines or lines[-1] != "BENCH FAIL":
    problems.append("the log does not end with BENCH FAIL")

for k, line in enumerate(lines):
    count = re.fullmatch(r"(\d+) errors", line)
    if count:
        total = count.group(1)
    match = re.match(r"ERROR [^:]*: (.*)", line)
    if not match:
        continue
    text = match.group(1)
    data = re.fullmatch(r"lane \d+ header \d+ \(group \d+\) beat 0 data", text)
    user = re.fullmatch(r"lane \d+ header \d+ \(group \d+\) beat [01] user: expected (\w+), seen (\w+)", text)
    counter = re.fullmatch(r"FLAGGED\d: read \w+ gave (\w+) \(PSLVERR 0\), expected (\w+)", text)
    if data and k + 2 < len(lines):
        expected = lines[k + 1].split()
        seen = lines[k + 2].split()
        if len(expected) == 2 and expected[0] == "expected" and len(seen) == 2 and seen[0] == "seen":
            want, got = number(expected[1]), number(seen[1])
            if want is not None and got is not None and want ^ got == (137 ^ 59) << 320 and (want >> 320) & 0xFF == 137:
                found["data"] += 1
                continue
    if user:
        want, got = number(user.group(1)), number(user.group(2))
        if want is not None and got is not None and want ^ got == 1 << 29 and got & (1 << 29):
            found["user"] += 1
            continue
    if counter:
        got, want = number(counter.group(1)), number(counter.group(2))
        if want is not None and got is not None and got > want:
            found["counter"] += 1
            continue
    problems.append("not the mapping: " + text)

if found["data"] == 0:
    problems.append("no beat 0 shows SRH Next Header 59 where 137 is expected")

predicted = 0
flagged_lanes = set()
for line in open(vectors):
    if line.startswith("//"):
        continue
    value = int(line, 16)
    if value >> 1528 == 0xFF:
        continue
    window = value & ((1 << 320) - 1)
    version = (window & 0xFF) >> 6
    protocol = ((window >> 16) & 0xFF) << 8 | ((window >> 24) & 0xFF)
    miss = (value >> (1408 + 28)) & 1
    if protocol == 0x8847:
        predicted += (0 if miss else 1) + (2 if version == 0 else 0)
        if version == 0:
            flagged_lanes.add((value >> 1520) & 0xFF)
predicted += len(flagged_lanes)
if total != str(predicted):
    problems.append(f"{total} errors where the mapping alone gives {predicted}")

if problems:
    print(f"FAIL {revision} release 1.0 RTL with the mpls run did not fail on the mapping alone, see {path}")
    for problem in problems[:5]:
        print("  " + problem)
    sys.exit(1)
print(f"PASS {revision} release 1.0 RTL fails the mpls run on the mapping alone: {total} errors as predicted, "
      f"the first 40 being {found['data']} beats with Next Header 59 for 137, {found['user']} metadata words "
      f"with malformed set and {found['counter']} FLAGGED counters")
endef
export ECO_MAPPING_CHECK

.PHONY: eco-bench eco-bench-base eco-bench-final

eco-bench: $(addprefix eco-bench-,$(ECO_BENCH_REVISIONS))

eco-bench-base eco-bench-final: eco-bench-%: eco-source
	rm -rf $(ECO_BENCH_DIR)/$*
	mkdir -p $(ECO_BENCH_DIR)/$*
	printf '%s\n' --timescale 1ns/1ps $(ECO_BENCH_DEFINE_$*) $(call eco_design_files,designs/srv6_gateway-$*.json) \
	  $(wildcard tb/models/*.v) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/$*/release.f
	printf '%s\n' --timescale 1ns/1ps $(ECO_BENCH_DEFINE_$*) $(call eco_design_files,designs/srv6_gateway-$*-eco1.json) \
	  $(wildcard $(ECO_BENCH_SOURCE)/tb/models/*.v) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/$*/eco.f

# release 1.0's RTL
	$(ECO_POPPY) -f $(ECO_BENCH_DIR)/$*/release.f +test=mpls $(ECO_BENCH_PERIOD) < /dev/null \
	  > $(ECO_BENCH_DIR)/$*/release-test=mpls.log 2>&1 || true
	$(PYTHON) -c "$$ECO_MAPPING_CHECK" $* $(ECO_BENCH_DIR)/$*/release-test=mpls.log \
	  $(ECO_BENCH_SOURCE)/tests/cases/$*/mpls.hdr.hex

# the patched RTL, every run of the ECO's design description
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  designs/srv6_gateway-$*-eco1.json > $(ECO_BENCH_DIR)/$*/runs.txt
	grep -qx '+test=mpls' $(ECO_BENCH_DIR)/$*/runs.txt
	status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/$*/eco-$$name.log; \
	  $(ECO_POPPY) -f $(ECO_BENCH_DIR)/$*/eco.f $$arguments $(ECO_BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "PASS $* ECO RTL $$name"; \
	  else echo "FAIL $* ECO RTL $$name, see $$log"; grep -m 5 ERROR $$log; status=1; fi; \
	done < $(ECO_BENCH_DIR)/$*/runs.txt; \
	exit $$status
