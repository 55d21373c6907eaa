#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

TRACE_FORMS = {
    "lkp": re.compile(r"^TRACE (\d+) lkp key=([0-9a-f]{8}) tag=([0-9a-f]{2})$"),
    "resp": re.compile(r"^TRACE (\d+) resp tag=([0-9a-f]{2}) hit=([01]) data=([0-9a-f]{8})$"),
    "miss": re.compile(r"^TRACE (\d+) miss key=([0-9a-f]{8}) id=(\d+)$"),
    "fill": re.compile(r"^TRACE (\d+) fill id=(\d+) data=([0-9a-f]{8})$"),
    "apb": re.compile(r"^TRACE (\d+) apb ([rw]) addr=([0-9a-f]{3}) data=([0-9a-f]{8}) err=([01])$"),
}
DECISION_FORM = re.compile(
    r"^DECISION (\d+) key=([0-9a-f]{8}) table=([0-9a-f]{2}) set=([0-9a-f]{2}) way=(\d) victim=([0-9a-f]{8}) "
    r"candidate=(\d+) victim_estimate=(\d+) limit=([0-9a-f]{2}) rule=(\w+) admitted=([01])$")
LIMIT_ADDRESS = "014"


class Failure(Exception):
    pass


class Transfer:
    def __init__(self, line, kind, fields):
        self.line = line
        self.kind = kind
        self.cycle = int(fields[0])
        self.fields = fields
        self.body = line.split(" ", 2)[2]
        self.key = None


def set_of(key):
    return (key >> 24) ^ ((key >> 16) & 0xFF) ^ ((key >> 8) & 0xFF) ^ (key & 0xFF)


def parse_trace_line(line, where):
    for kind, form in TRACE_FORMS.items():
        match = form.match(line)
        if match:
            return Transfer(line, kind, match.groups())
    raise Failure("%s: unparsed trace line: %s" % (where, line))


# keys of responses and fills come from the lookup with the same tag and the miss with the same ID before them
# the same transfer named by its key in place of its tag or miss ID
def resolve_keys(trace):
    by_tag = {}
    by_id = {}
    for transfer in trace:
        kind = transfer.kind
        fields = transfer.fields
        if kind == "lkp":
            transfer.key = int(fields[1], 16)
            by_tag[fields[2]] = transfer.key
        elif kind == "miss":
            transfer.key = int(fields[1], 16)
            by_id[fields[2]] = transfer.key
        elif kind == "resp":
            transfer.key = by_tag.get(fields[1])
        elif kind == "fill":
            transfer.key = by_id.get(fields[1])
        if transfer.key is None:
            transfer.named = transfer.body
        elif kind == "resp":
            transfer.named = "resp key=%08x hit=%s data=%s" % (transfer.key, fields[2], fields[3])
        elif kind == "fill":
            transfer.named = "fill key=%08x data=%s" % (transfer.key, fields[2])
        else:
            transfer.named = "%s key=%08x" % (kind, transfer.key)


def read_reference(path):
    try:
        lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    except OSError as error:
        raise Failure("reference %s: %s" % (path, error))
    if not lines:
        raise Failure("reference %s holds no trace" % path)
    return [parse_trace_line(line, path) for line in lines]


def read_log(path):
    try:
        lines = [line.rstrip("\n") for line in open(path, errors="replace")]
    except OSError as error:
        raise Failure("log %s: %s" % (path, error))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        raise Failure("%s: the workload run did not end with BENCH PASS" % path)
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    if errors:
        raise Failure("%s: %s" % (path, errors[0]))
    trace = [parse_trace_line(line, path) for line in lines if line.startswith("TRACE")]
    if not trace:
        raise Failure("%s holds no TRACE lines" % path)
    decisions = []
    for line in lines:
        if line.startswith("DECISION"):
            match = DECISION_FORM.match(line)
            if not match:
                raise Failure("%s: unparsed decision line: %s" % (path, line))
            fields = match.groups()
            decisions.append({
                "cycle": int(fields[0]), "key": int(fields[1], 16), "table": int(fields[2], 16),
                "set": int(fields[3], 16), "victim": fields[5], "candidate": int(fields[6]),
                "victim_estimate": int(fields[7]), "limit": int(fields[8], 16), "rule": fields[9],
                "admitted": fields[10] == "1", "line": line})
    return trace, decisions


# every decision line must follow the base rule or the tie rule, and match a lookup of the trace
def check_decisions(trace, decisions, limit, path):
    lookups = {(t.cycle, t.key) for t in trace if t.kind == "lkp"}
    misses = sum(1 for t in trace if t.kind == "miss")
    if len(decisions) != misses:
        raise Failure("%s: %d decision lines for %d miss requests" % (path, len(decisions), misses))
    for decision in decisions:
        if (decision["cycle"], decision["key"]) not in lookups:
            raise Failure("%s: decision with no lookup in the trace: %s" % (path, decision["line"]))
        if decision["table"] != decision["key"] >> 24 or decision["set"] != set_of(decision["key"]):
            raise Failure("%s: table or set does not follow from the key: %s" % (path, decision["line"]))
        if decision["limit"] != limit:
            raise Failure("%s: decision at limit %d, expected %d: %s" % (path, decision["limit"], limit, decision["line"]))
        candidate = decision["candidate"]
        victim = decision["victim_estimate"]
        tie_allowed = decision["table"] <= limit
        expected = {
            "invalid": True,
            "greater": candidate > victim,
            "lower": candidate < victim,
            "tie": candidate == victim and tie_allowed,
            "tie_refused": candidate == victim and not tie_allowed,
        }
        rule = decision["rule"]
        if rule not in expected:
            raise Failure("%s: decision with rule %s, which the comparison does not accept: %s" % (path, rule, decision["line"]))
        if not expected[rule] or decision["admitted"] != (rule in ("invalid", "greater", "tie")):
            raise Failure("%s: decision against its rule: %s" % (path, decision["line"]))


def limit_writes(trace):
    return [t for t in trace if t.kind == "apb" and t.fields[1] == "w" and t.fields[2] == LIMIT_ADDRESS]


def compare(base, eco, decisions, limit, path, report):
    writes = limit_writes(eco)
    first_lookup = next(i for i, t in enumerate(eco) if t.kind == "lkp")
    if limit == 0:
        if writes:
            raise Failure("%s: TIE_LIMIT written in the run at the reset limit" % path)
    else:
        if len(writes) != 1 or eco.index(writes[0]) > first_lookup:
            raise Failure("%s: expected one TIE_LIMIT write before the first lookup, found %d" % (path, len(writes)))
        if int(writes[0].fields[3], 16) & 0xFF != limit or writes[0].fields[4] != "0":
            raise Failure("%s: the TIE_LIMIT write does not set %d: %s" % (path, limit, writes[0].line))
        report.append("TIE_LIMIT write before traffic (expected, not a difference): %s" % writes[0].line)
        eco = [t for t in eco if t is not writes[0]]

    ties = [d for d in decisions if d["rule"] == "tie"]
    refused = [d for d in decisions if d["rule"] == "tie_refused"]
    tainted = {}
    for decision in ties:
        tainted.setdefault(decision["set"], decision)

    base_lines = [t.line for t in base]
    eco_lines = [t.line for t in eco]
    matcher = difflib.SequenceMatcher(None, base_lines, eco_lines, autojunk=False)
    only_base = []
    only_eco = []
    for tag, base_start, base_end, eco_start, eco_end in matcher.get_opcodes():
        if tag != "equal":
            only_base += range(base_start, base_end)
            only_eco += range(eco_start, eco_end)

    result = {"transfers_base": len(base), "transfers_eco": len(eco) + (1 if limit else 0),
              "differences": len(only_base) + len(only_eco), "ties": len(ties), "refused": len(refused),
              "by_set": 0, "renamed": 0, "moved": 0, "diverged": 0, "ties_before_divergence": 0}

    if not ties:
        if only_base or only_eco:
            first = base[only_base[0]].line if only_base else eco[only_eco[0]].line
            raise Failure("%s: traces differ with no tie admission, first at: %s" % (path, first))
        report.append("traces equal in all %d transfers; no tie admission" % len(base))
        return result

    # identical up to the first tie admission
    first_tie = ties[0]
    prefix = next((i for i, (b, e) in enumerate(zip(base_lines, eco_lines)) if b != e), min(len(base), len(eco)))
    first_difference = min(base[prefix].cycle if prefix < len(base) else 1 << 62,
                           eco[prefix].cycle if prefix < len(eco) else 1 << 62)
    if first_difference <= first_tie["cycle"]:
        raise Failure("%s: traces differ at cycle %d, before the first tie admission at cycle %d"
                      % (path, first_difference, first_tie["cycle"]))
    report.append("identical prefix: %d transfers, up to cycle %d; first tie admission at cycle %d (%s)"
                  % (prefix, first_difference, first_tie["cycle"], first_tie["line"]))

    # the lookup streams stay equal until the bench's stimulus parts
    base_keys = [t for t in base if t.kind == "lkp"]
    eco_keys = [t for t in eco if t.kind == "lkp"]
    split = next((i for i, (b, e) in enumerate(zip(base_keys, eco_keys)) if b.key != e.key), None)
    if split is None and len(base_keys) != len(eco_keys):
        split = min(len(base_keys), len(eco_keys))
    if split is None:
        base_split = eco_split = 1 << 62
        report.append("lookup streams equal in all %d lookups" % len(base_keys))
    else:
        base_split = base_keys[split].cycle if split < len(base_keys) else 1 << 62
        eco_split = eco_keys[split].cycle if split < len(eco_keys) else 1 << 62
        report.append("lookup streams part at lookup %d (base cycle %d, ECO cycle %d)" % (split, base_split, eco_split))
    ties_before = [d for d in ties if d["cycle"] < eco_split]
    result["ties_before_divergence"] = len(ties_before)

    # Each difference before the parting is a transfer of a key whose set a tie admission changed, or the same
    # transfer under another tag or miss ID (the tile and the miss table pick free ones, which differ once a
    # tie-admitted key holds one in only one run), or the same transfer at another cycle.
    pools = {}
    for side, indices, trace in (("base", only_base, base), ("eco", only_eco, eco)):
        for i in indices:
            transfer = trace[i]
            pools.setdefault((side, "renamed", transfer.cycle, transfer.named), []).append(i)
            pools.setdefault((side, "moved", None, transfer.named), []).append(i)
    used = {}

    def take(side, form, cycle, named):
        for i in pools.get((side, form, cycle, named), []):
            if (side, i) not in used:
                used[(side, i)] = form
                return True
        return False

    entries = [("base", i, base[i], base_split) for i in only_base] + [("eco", i, eco[i], eco_split) for i in only_eco]
    entries.sort(key=lambda entry: (entry[2].cycle, entry[0]))
    attributed_seen = False
    unattributed = []
    for side, index, transfer, split_cycle in entries:
        if transfer.cycle >= split_cycle:
            result["diverged"] += 1
            continue
        other = "eco" if side == "base" else "base"
        cause = None
        if transfer.key is not None:
            decision = tainted.get(set_of(transfer.key))
            if decision and decision["cycle"] < transfer.cycle:
                cause = "set %02x since tie admission of %08x at cycle %d" % (decision["set"], decision["key"], decision["cycle"])
        if cause:
            result["by_set"] += 1
            attributed_seen = True
        elif not attributed_seen:
            pass
        elif (side, index) in used:
            form = used[(side, index)]
            cause = "paired with the %s line above, %s" % (other, "renamed" if form == "renamed" else "moved")
            result[form] += 1
        elif take(other, "renamed", transfer.cycle, transfer.named):
            used[(side, index)] = "renamed"
            cause = "same transfer under another tag or miss ID"
            result["renamed"] += 1
        elif take(other, "moved", None, transfer.named):
            used[(side, index)] = "moved"
            cause = "same transfer at another cycle"
            result["moved"] += 1
        if not cause:
            unattributed.append("%s: %s" % (side, transfer.line))
            continue
        report.append("  %-4s %-55s %s" % (side, transfer.line, cause))
    if split is not None:
        earlier = [d for d in ties if d["cycle"] < min(base_split, eco_split)]
        if not earlier or not attributed_seen:
            raise Failure("%s: the lookup streams part at lookup %d with no attributed difference before it" % (path, split))
        report.append("after the parting: %d differing transfers, not attributed one by one" % result["diverged"])
    if unattributed:
        for line in unattributed[:20]:
            report.append("  UNATTRIBUTED %s" % line)
        raise Failure("%s: %d differences not attributed to a tie admission, first: %s" % (path, len(unattributed), unattributed[0]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Port traces of the base and ECO revisions over the workload.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--base", required=True, help="log of the base revision's workload run")
    parser.add_argument("--run", action="append", required=True, metavar="LIMIT=LOG",
                        help="log of the ECO revision's workload run at a TIE_LIMIT")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = []
    summary = []
    status = 0
    try:
        reference = read_reference(arguments.reference)
        base, base_decisions = read_log(arguments.base)
        if base_decisions:
            raise Failure("%s: the base revision's log holds decision lines" % arguments.base)
        if [t.line for t in base] != [t.line for t in reference]:
            raise Failure("the base revision's workload trace differs from %s" % arguments.reference)
        report.append("base trace equals %s: %d transfers" % (arguments.reference, len(base)))
        resolve_keys(base)

        for run in arguments.run:
            text, _, path = run.partition("=")
            if not path or not text.isdigit() or int(text) > 255:
                raise Failure("--run %s is not LIMIT=LOG" % run)
            limit = int(text)
            eco, decisions = read_log(path)
            resolve_keys(eco)
            check_decisions(eco, decisions, limit, path)
            report.append("")
            report.append("TIE_LIMIT %d (%s)" % (limit, path))
            result = compare(base, eco, decisions, limit, path, report)
            summary.append("TIE_LIMIT %3d: transfers base %d, ECO %d; differences %d: %d by a tie-admitted set, %d renamed, %d moved, "
                           "%d after the lookup streams part; tie admissions %d (%d before the parting), ties refused above the limit %d"
                           % (limit, result["transfers_base"], result["transfers_eco"], result["differences"],
                              result["by_set"], result["renamed"], result["moved"], result["diverged"], result["ties"],
                              result["ties_before_divergence"], result["refused"]))
    except Failure as failure:
        report.append("ECO TRACE FAIL: %s" % failure)
        summary.append("ECO TRACE FAIL: %s" % failure)
        status = 1

    report.append("")
    report += [
        "Proved by the comparison: the base trace equals the reference, every decision line follows the base rule or",
        "the tie rule at its limit, and each ECO trace equals the base trace transfer for transfer up to a cycle after",
        "its first tie admission. Until the two lookup streams part, every difference is a transfer of a key whose set",
        "had a tie admission earlier, or a transfer that the other trace holds with the same key and payload.",
        "Only shown: that the renamed transfers (another tag or miss ID) and moved ones (another cycle) follow from the",
        "tie admissions, since tags, miss IDs and timing are shared by all keys; and everything after the streams part.",
        "There the bench draws its stimulus from a generator whose use depends on port timing, so the two runs are",
        "different experiments, and their differences are counted but not attributed one by one.",
    ]
    report += summary
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in summary:
        print(line)
    if status == 0:
        print("ECO TRACE PASS (report %s)" % arguments.report)
    return status


if __name__ == "__main__":
    sys.exit(main())
