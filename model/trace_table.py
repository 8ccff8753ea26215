"""Pipeline counterexample as a table of clock edges."""

import re
import sys

OPS = ["read", "fill 0", "write 1", "invalidate"]
LINES = ["0.0", "0.1", "1.0", "1.1", "2.0"]


def request_name(choice):
    if choice < 20:
        return f"{OPS[choice % 4]} row 0 line {LINES[choice // 4]}"
    return {20: "read row 1 line 0.0", 21: "read row 2 line 0.0",
            22: "write 1 row 1 line 0.0"}.get(choice, "")


def read_states(path):
    message = ""
    steps = []
    current = None
    in_trace = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if "error trace for the error" in line:
                in_trace = True
                continue
            if not in_trace:
                continue
            if line.startswith("End of the error trace"):
                break
            if not message and line.strip() and current is None:
                message = line.strip()
                continue
            fired = re.match(r'(Startstate|Rule) .*fired\.', line)
            if fired:
                rule = dict(re.findall(r'(\w+): (\w+)', line))
                state = dict(current[1]) if current else {}
                current = (rule, state)
                steps.append(current)
                continue
            field = re.match(r'^([\w\[\]\.]+):(.*)$', line)
            if field and current is not None:
                current[1][field.group(1)] = field.group(2)
    return message, steps


def stage_text(state, name):
    if state.get(f"{name}.valid") != "true":
        return "."
    return "#" + state.get(f"{name}.request.seq", "?")


def main():
    message, steps = read_states(sys.argv[1])
    print(f"Error: {message}")
    print()
    header = ["edge", "request sent", "TA issue", "TA", "RD", "AL", "A1", "A2",
              "events"]
    rows = []
    for edge, (rule, state) in enumerate(steps[1:], start=1):
        previous = steps[edge - 1][1]
        choice = int(rule.get("choice", "23"))
        sent = ""
        if choice != 23:
            sent = f"#{previous.get('next_seq')} {request_name(choice)}"
        issue = ""
        if state.get("next_response") != previous.get("next_response"):
            issue = f"#{previous.get('next_response')}"
        events = []
        if previous.get("stage_a2.valid") == "true" and (
                state.get("stage_a2.request.seq") != previous.get("stage_a2.request.seq")
                or state.get("stage_a2.valid") != "true"):
            if previous.get("stage_a2.final") == "true":
                events.append(f"#{previous['stage_a2.request.seq']} writes row "
                              f"{previous['stage_a2.request.row']}")
            else:
                events.append(f"#{previous['stage_a2.request.seq']} passes again")
        for bank in (0, 1):
            key = f"posted[{bank}]"
            if previous.get(f"{key}.valid") != "true" and state.get(f"{key}.valid") == "true":
                events.append(f"LRU word of row {state[key + '.row']} posted")
            if previous.get(f"{key}.valid") == "true" and state.get(f"{key}.valid") != "true":
                kind = "written" if rule.get("lru_write") == "true" else "discarded"
                events.append(f"LRU word of row {previous[key + '.row']} {kind}")
        if rule.get("victim_ready") == "true":
            events.append("victim taken")
        rows.append([str(edge), sent, issue,
                     stage_text(state, "stage_ta"), stage_text(state, "stage_rd"),
                     stage_text(state, "stage_al"), stage_text(state, "stage_a1"),
                     stage_text(state, "stage_a2"), ", ".join(events)])
    widths = [max(len(row[column]) for row in rows + [header])
              for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
