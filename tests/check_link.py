#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import edp_rx_model as model  # noqa: E402

LCLK_PERIOD = 12.5
GRAY_BUSES = ["lane0_write_pointer", "lane1_write_pointer", "lane2_write_pointer", "lane3_write_pointer",
              "line_write_pointer", "line_read_pointer", "pixel_count"]
MATCH_SYMBOLS = 64


class Poll:
    def __init__(self, time, values):
        self.time = time
        self.status, self.irq_status, self.deskew, *self.overflows, self.msa_errors = values

    @property
    def aligned(self):
        return self.status is not None and bool(self.status >> 6 & 1)


class Log:
    def __init__(self, path):
        self.captures = {}
        self.aligned = []
        self.alignment = []
        self.segments = {}
        self.resets = []
        self.gray = {}
        self.gray_errors = []
        self.faults = []
        self.polls = []
        self.releases = []
        self.end = None
        with open(path) as handle:
            for text in handle:
                field = text.split()
                if not field:
                    continue
                tag = field[0]
                if tag == "C":
                    self.captures[(int(field[1]), int(field[2]), int(field[3]))] = float(field[4])
                elif tag == "A":
                    self.aligned.append((float(field[1]), int(field[2]), int(field[3], 16)))
                elif tag == "D":
                    self.alignment.append((float(field[1]), int(field[2])))
                elif tag == "S":
                    self.segments[int(field[1])] = float(field[2])
                elif tag == "R":
                    self.resets.append((float(field[1]), field[2]))
                elif tag == "L":
                    self.releases.append(float(field[1]))
                elif tag == "P":
                    self.polls.append(Poll(float(field[1]), [None if f == "-" else int(f, 16) for f in field[2:]]))
                elif tag == "GRAY":
                    self.gray[field[1]] = {field[i]: int(field[i + 1]) for i in range(2, len(field) - 1, 2)}
                elif tag in ("GRAY_ERROR", "GRAY_ASYNC"):
                    self.gray_errors.append(text.strip())
                elif tag == "FAULT":
                    self.faults.append(text.strip())
                elif tag == "END":
                    self.end = float(field[1])
                else:
                    raise SystemExit(f"unparsed log line: {text.strip()}")

    def window(self, segment):
        start = self.segments[segment]
        last = self.end if self.end is not None else float("inf")
        later = [t for t, _ in self.resets if t > start] + [last]
        return start, min(later)


def vector_times(vector):
    times = []
    for t in range(4):
        symbols = []
        for k in range(4):
            field = (vector >> (9 * (4 * t + k))) & 0x1FF
            symbols.append((field & 0xFF, bool(field >> 8)))
        times.append(tuple(symbols))
    return times


def show(symbols):
    return " ".join(("K" if k else "D") + f"{v:02x}" for v, k in symbols)


def check_segment(case, log, expected, segment, limit, report):
    start, end = log.window(segment)
    records = [(t, vector) for t, aligned, vector in log.aligned if start <= t < end and aligned]
    if not records:
        return [f"segment {segment}: no aligned vectors"], []
    seen = []
    for _, vector in records:
        seen += vector_times(vector)

    # where the first aligned vector sits in the expected stream
    probe = seen[:MATCH_SYMBOLS]
    offset = next((n for n in range(len(expected) - len(probe)) if expected[n:n + len(probe)] == probe), None)
    if offset is None:
        return [f"segment {segment}: first aligned vector {show(seen[0])} matches no point of the expected stream"], []
    length = min(len(seen), len(expected) - offset)
    length -= length % 4
    for n in range(length):
        if seen[n] != expected[offset + n]:
            time = records[n // 4][0]
            return [f"segment {segment}: symbol time {offset + n} at {time:.3f} ns: expected "
                    f"{show(expected[offset + n])}, seen {show(seen[n])}"], []
    report.append(f"segment {segment}: {length} aligned symbol times match the model from symbol time {offset}"
                  f" (line {offset / case.symbols_per_line:g})")

    # capture-to-aligned latency of every BS in the compared range
    latencies = []
    for line, word, slot in model.Source(case).bs_positions():
        index = line * case.symbols_per_line - offset
        if index < 0 or index >= length:
            continue
        time = records[index // 4][0]
        captures = [log.captures.get((segment, k, word[k])) for k in range(4)]
        if None in captures:
            return [f"segment {segment}: no capture time for the BS of line {line}"], []
        latencies.append((line, (time - max(captures)) / LCLK_PERIOD, [(time - c) / LCLK_PERIOD for c in captures]))
        if len(latencies) == 1:
            # a symbol in slot s of a word arrived (4 - s) symbol times before the edge that captured it
            period = (log.captures[(segment, 0, 1)] - log.captures[(segment, 0, 0)]) / 4
            arrival = [c - (4 - s) * period for c, s in zip(captures, slot)]
            report.append(f"segment {segment}: BS in word slots {' '.join(map(str, slot))}, lane skew on the wire "
                          + " ".join(f"{(a - min(arrival)) / period:.1f}" for a in arrival) + " symbols")
    return [], latencies


def sr_checked(expected, seen, records):
    """Symbol times that match the model from the first SR seen, with an error for the first mismatch."""
    first = next((n for n, symbols in enumerate(seen) if all(s == (model.SR, True) for s in symbols)), None)
    if first is None:
        single = next((n for n, symbols in enumerate(seen) if (model.SR, True) in symbols), None)
        if single is None:
            return 0, None, None
        lanes = [k for k in range(4) if seen[single][k] == (model.SR, True)]
        return 0, None, (f"SR at {records[single // 4][0]:.3f} ns on lane {' '.join(map(str, lanes))} only,"
                         f" so the lanes are aligned to different lines")
    # every SR restarts the scrambler, so the lines after two SRs can start alike, and the
    # SR whose sequence matches longest is taken
    best = None
    for offset in (n for n, symbols in enumerate(expected) if symbols == seen[first]):
        length = min(len(seen) - first, len(expected) - offset)
        n = next((n for n in range(length) if seen[first + n] != expected[offset + n]), length)
        if best is None or n > best[0]:
            best = (n, offset, length)
    if best is None:
        return 0, None, f"SR at {records[first // 4][0]:.3f} ns, but the model sends no SR"
    n, offset, length = best
    if n < length:
        time = records[(first + n) // 4][0]
        return n, offset, (f"symbol time {offset + n} at {time:.3f} ns: expected {show(expected[offset + n])},"
                           f" seen {show(seen[first + n])}")
    return length, offset, None


def aligned_runs(log, start, end):
    """Aligned vectors between link resets, split where the deskew leaves alignment."""
    ups = [t for t, state in log.alignment if state]
    runs = {}
    for time, aligned, vector in log.aligned:
        if start <= time < end and aligned:
            runs.setdefault(sum(1 for t in ups if t < time), []).append((time, vector))
    return [runs[n] for n in sorted(runs)]


def run_checked(case, expected, run):
    """Symbol times of one aligned run compared with the model from the line it starts on."""
    seen = []
    for _, vector in run:
        seen += vector_times(vector)
    best = None
    for offset in (n for n in range(0, len(expected), case.symbols_per_line) if expected[n] == seen[0]):
        length = min(len(seen), len(expected) - offset)
        n = next((n for n in range(length) if seen[n] != expected[offset + n]), length)
        if best is None or n > best[0]:
            best = (n, offset, length)
    if best is None:
        return 0, None, f"first aligned vector at {run[0][0]:.3f} ns ({show(seen[0])}) starts no line of the model"
    n, offset, length = best
    if n < length:
        line, symbol = divmod(offset + n, case.symbols_per_line)
        return n, offset, (f"line {line} symbol time {symbol} at {run[n // 4][0]:.3f} ns: expected "
                           f"{show(expected[offset + n])}, seen {show(seen[n])}")
    return length, offset, None


def deskew(arguments):
    """Alignment, overflow and data in every window between link resets."""
    case = model.load_case(os.path.join(arguments.case, "case.json"))
    log = Log(arguments.log)
    expected = model.expected_aligned(case)
    report = []
    errors = []
    if log.end is None:
        errors.append("simulation did not reach its end")
    if not log.polls:
        errors.append("no register polls in the log")
    period = (log.captures[(0, 0, 1)] - log.captures[(0, 0, 0)]) / 4
    line_time = case.symbols_per_line * period
    limit = arguments.settle * 1000.0 + arguments.lines * line_time
    skew = [case.skew[k] + k for k in range(4)]
    late = max(range(4), key=lambda k: skew[k])
    report.append(f"lane skew on the wire {' '.join(map(str, skew))} symbols, {case.symbols_per_line} symbols per line,"
                  f" alignment limit {limit / 1000.0:.2f} us")

    starts = [log.segments[0]] + log.releases
    ends = [t for t, _ in log.resets if t > log.segments[0]] + [log.end if log.end is not None else float("inf")]
    aligned_windows = 0
    counted_runs = 0
    counted_overflows = 0
    for number, (start, end) in enumerate(zip(starts, ends)):
        name = f"window {number} ({start / 1000.0:.2f} to {end / 1000.0:.2f} us)"
        polls = [p for p in log.polls if start <= p.time < end]
        records = [(t, vector) for t, aligned, vector in log.aligned if start <= t < end and aligned]
        seen = []
        for _, vector in records:
            seen += vector_times(vector)
        checked, offset, mismatch = sr_checked(expected, seen, records)
        if arguments.expect == "counted":
            checked = offset = mismatch = None
        readable = [p for p in polls if None not in (p.status, p.deskew, p.msa_errors) and None not in p.overflows]
        if not readable:
            errors.append(f"{name}: no register poll answered")
            continue
        last = readable[-1]
        overflows = [max(p.overflows[k] for p in readable) for k in range(4)]
        first_aligned = next((p.time for p in polls if p.aligned), None)
        lost = [p.time for p in polls if first_aligned is not None and p.time > first_aligned and not p.aligned]
        summary = (f"{name}: STATUS {last.status:08x}, DESKEW_STATUS {last.deskew:08x}, MSA_ERRORS {last.msa_errors},"
                   f" LANEk_OVERFLOWS {' '.join(map(str, overflows))}")
        if first_aligned is not None:
            summary += f", aligned {(first_aligned - start) / 1000.0:.2f} us after the start"
            aligned_windows += 1
        if offset is not None:
            summary += f", {checked} symbol times match the model from line {offset / case.symbols_per_line:g}"
        report.append(summary)
        if mismatch:
            errors.append(f"{name}: {mismatch}")

        if arguments.expect == "counted":
            # Each stretch of alignment is compared on its own, because a counted overflow
            # restarts the search and the next stretch starts at a later line.
            runs = aligned_runs(log, start, end)
            compared = 0
            for run in runs:
                run_length, _, run_mismatch = run_checked(case, expected, run)
                compared += run_length
                if run_mismatch:
                    errors.append(f"{name}: {run_mismatch}, LANEk_OVERFLOWS {' '.join(map(str, overflows))},"
                                  f" DESKEW_STATUS {last.deskew:08x}")
                    break
            report.append(f"{name}: {len(runs)} aligned runs, {compared} symbol times compared with the model")
            counted_runs += len(runs)
            counted_overflows += sum(overflows)
            restarts = last.deskew >> 16
            if last.deskew & 0xFFFF:
                errors.append(f"{name}: {last.deskew & 0xFFFF} failed BS checks in a clean stream,"
                              f" LANEk_OVERFLOWS {' '.join(map(str, overflows))}")
            if last.msa_errors:
                errors.append(f"{name}: MSA_ERRORS {last.msa_errors} in a clean stream")
            if restarts > sum(overflows):
                errors.append(f"{name}: {restarts} restart{'s' if restarts > 1 else ''} out of alignment but"
                              f" {sum(overflows)} elastic overflows counted")
        elif arguments.expect == "aligned":
            if first_aligned is None:
                errors.append(f"{name}: never aligned, STATUS {last.status:08x}, DESKEW_STATUS {last.deskew:08x},"
                              f" LANEk_OVERFLOWS {' '.join(map(str, overflows))}")
                continue
            if first_aligned - start > limit:
                errors.append(f"{name}: aligned only {(first_aligned - start) / 1000.0:.2f} us after the start")
            if lost:
                errors.append(f"{name}: aligned clear again at {lost[0]:.3f} ns")
            if any(overflows):
                errors.append(f"{name}: elastic overflows counted, LANEk_OVERFLOWS {' '.join(map(str, overflows))}")
            if last.deskew or last.msa_errors:
                errors.append(f"{name}: DESKEW_STATUS {last.deskew:08x}, MSA_ERRORS {last.msa_errors} in a clean stream")
            if not mismatch and checked < 2 * case.symbols_per_line and end - start > limit + (case.sr_interval + 3) * line_time:
                errors.append(f"{name}: only {checked} symbol times compared with the model")
        else:
            if not any(overflows):
                errors.append(f"{name}: lane {late} is {skew[late]} symbols late but no elastic overflow is counted,"
                              f" STATUS {last.status:08x}, DESKEW_STATUS {last.deskew:08x}")
            elif not overflows[late] and [k for k in range(4) if k != late and not overflows[k]]:
                # The early lanes are held for the late one, or, where the late lane's BS lies
                # nearer the next line's BS of the others, the late lane is held for them: every
                # held lane of one of the two sets counts.
                held = [k for k in range(4) if k != late and not overflows[k]]
                errors.append(f"{name}: lanes {' '.join(map(str, held))} are held for lane {late}, {skew[late]} symbols"
                              f" late, but count no elastic overflow, LANEk_OVERFLOWS {' '.join(map(str, overflows))}")
            elif sum(overflows) < 2:
                errors.append(f"{name}: only one elastic overflow, so the search did not restart and hold again")
            if not last.irq_status >> 2 & 1:
                errors.append(f"{name}: elastic_overflow not set in IRQ_STATUS ({last.irq_status:08x})")
            if records and offset is None and not mismatch:
                errors.append(f"{name}: {len(records)} aligned vectors without an SR")
    report.append(f"{len(starts)} windows, aligned in {aligned_windows}")
    if arguments.expect == "counted":
        if not counted_overflows:
            errors.append(f"lane {late} is {skew[late]} symbols late but no window counts an elastic overflow")
        if not counted_runs:
            errors.append("no aligned run to compare with the model")
    if len(errors) > 4:
        errors = errors[:4] + [f"{len(errors) - 4} more failures, see {arguments.log}"]
    return finish(report, errors)


def aligned_check(arguments, report):
    case = model.load_case(os.path.join(arguments.case, "case.json"))
    log = Log(arguments.log)
    errors = []
    if log.end is None:
        errors.append("simulation did not reach its end")
    expected = model.expected_aligned(case)
    latencies = []
    for segment in sorted(log.segments):
        segment_errors, segment_latencies = check_segment(case, log, expected, segment, arguments.limit, report)
        errors += segment_errors
        latencies += segment_latencies
    return case, log, errors, latencies


def latency(arguments):
    report = []
    case, log, errors, latencies = aligned_check(arguments, report)
    if not latencies and not errors:
        errors.append("no BS measured")
    if latencies:
        worst = max(latencies, key=lambda item: item[1])
        lane_worst = max(max(item[2]) for item in latencies)
        mean = sum(item[1] for item in latencies) / len(latencies)
        report.append(f"BS measured: {len(latencies)}")
        report.append(f"latest lane, capture to aligned vector: worst {worst[1]:.2f} lclk (line {worst[0]}), "
                      f"mean {mean:.2f}, best {min(item[1] for item in latencies):.2f}, limit {arguments.limit:g}")
        report.append(f"any lane, including the wait for the latest lane: worst {lane_worst:.2f} lclk")
        print(f"FIGURE bs_latency_lclk {worst[1]:.2f}")
        if worst[1] > arguments.limit:
            errors.append(f"latency {worst[1]:.2f} lclk above the limit of {arguments.limit:g}")
    return finish(report, errors)


def gray(arguments):
    report = []
    _, log, errors, _ = aligned_check(arguments, report)
    for name in GRAY_BUSES:
        summary = log.gray.get(name)
        if summary is None:
            errors.append(f"{name}: not monitored")
            continue
        report.append(f"{name}: width {summary['width']}, {summary['steps']} steps, {summary['errors']} errors, "
                      f"{summary['clears']} clears while the reader was in reset")
        if summary["steps"] < arguments.min_steps:
            errors.append(f"{name}: only {summary['steps']} steps, so the check did not run")
        if summary["errors"]:
            errors.append(f"{name}: {summary['errors']} changes of more than one bit or off the clock edge")
    errors += log.gray_errors[:10]
    report += log.faults
    return finish(report, errors)


def finish(report, errors):
    for line in report:
        print(line)
    for line in errors:
        print(f"FAIL {line}")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["latency", "gray", "deskew"])
    parser.add_argument("--case", required=True, help="stimulus folder written by the model")
    parser.add_argument("--log", required=True, help="testbench log")
    parser.add_argument("--limit", type=float, default=12.0, help="latency limit in lclk cycles")
    parser.add_argument("--min-steps", type=int, default=50, help="fewest steps for a Gray bus to count as checked")
    parser.add_argument("--expect", choices=["aligned", "overflow", "counted"], default="aligned",
                        help="deskew: every window aligns with clean data, every window counts overflows, or"
                             " every aligned run equals the model and each restart has an overflow counted")
    parser.add_argument("--lines", type=float, default=4.0, help="deskew: lines allowed for the search")
    parser.add_argument("--settle", type=float, default=2.0,
                        help="deskew: microseconds allowed for the lanes to come up and for the status poll")
    arguments = parser.parse_args()
    checks = {"latency": latency, "gray": gray, "deskew": deskew}
    return checks[arguments.check](arguments)


if __name__ == "__main__":
    sys.exit(main())
