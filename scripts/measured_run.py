#!/usr/bin/env python3
"""Run one part of make signoff and measure it.

    measured_run.py --label NAME --summary FILE [--output LOG]
                    [--slots DIR --slot-count N] [--interval S] -- COMMAND...

The command runs in a session of its own. Every few seconds the resident
memory of all its processes is summed (RSS, so shared pages count once per
process), in total and by the folder each process runs in, which for the
sign-off command is the folder of the check it serves. At the end the
summary gives wall time, the peak and what made it, the peak of each
folder, the least memory the machine had available, and the exit status.

A run during which the kernel killed a process for lack of memory fails
with a message, whatever its command returned: the kernel's count of such
kills (oom_kill in /proc/vmstat) is read before and after. A machine that
gives no such count fails the run too, since an out-of-memory kill could
then pass unseen.

With --slots, the run first takes one of N slot files (an exclusive lock),
so that at most N such runs go at once; the others wait.
"""

import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def oom_kills(vmstat):
    try:
        with open(vmstat) as handle:
            for line in handle:
                key, _, value = line.partition(" ")
                if key == "oom_kill":
                    return int(value)
    except OSError:
        return None
    return None


def mem_available_kb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    return None


def processes():
    """pid -> (ppid, comm, rss bytes, cwd) for every readable process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                rss = int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        close = stat.rfind(")")
        comm = stat[stat.find("(") + 1:close]
        fields = stat[close + 2:].split()
        try:
            cwd = os.readlink(f"/proc/{pid}/cwd")
        except OSError:
            cwd = ""
        table[pid] = (int(fields[1]), comm, rss, cwd)
    return table


def tree(table, root):
    children = {}
    for pid, (ppid, _, _, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def folder_of(cwd, base):
    """The first folder below base, or the last part of cwd."""
    if base and cwd.startswith(base + "/"):
        return cwd[len(base) + 1:].split("/")[0]
    return os.path.basename(cwd.rstrip("/")) or "/"


def take_slot(folder, count, label):
    os.makedirs(folder, exist_ok=True)
    said = False
    while True:
        for number in range(count):
            handle = open(os.path.join(folder, f"slot.{number}"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return handle, number
            except BlockingIOError:
                handle.close()
        if not said:
            print(f"measured_run: {label}: waiting for one of {count} slots", flush=True)
            said = True
        time.sleep(5)


def gb(value):
    return f"{value / 1e9:.2f} GB"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--summary", required=True, help="file the summary is written to")
    parser.add_argument("--output", help="file for the command's output (default: this one's)")
    parser.add_argument("--folder", help="folder whose sub-folders name the checks")
    parser.add_argument("--slots", help="folder of slot files")
    parser.add_argument("--slot-count", type=int, default=1)
    parser.add_argument("--interval", type=float, default=3.0)
    parser.add_argument("--vmstat", default="/proc/vmstat", help=argparse.SUPPRESS)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.folder:
        args.folder = os.path.realpath(args.folder).rstrip("/")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    slot = None
    waited = 0.0
    if args.slots:
        waiting = time.time()
        slot, number = take_slot(args.slots, args.slot_count, args.label)
        waited = time.time() - waiting
        print(f"measured_run: {args.label}: slot {number} of {args.slot_count} taken after {waited:.0f} s",
              flush=True)

    kills_before = oom_kills(args.vmstat)
    output = open(args.output, "w") if args.output else None
    start = time.time()
    child = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT if output else None,
                             start_new_session=True)

    stopped = []

    def stop(signum, _frame):
        stopped.append(signum)
        try:
            os.killpg(child.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    peak, peak_at, peak_parts, peak_top = 0, 0.0, {}, []
    folder_peak = {}
    least_available = mem_available_kb()
    samples = 0
    while True:
        status = child.poll()
        table = processes()
        members = tree(table, child.pid)
        parts = {}
        total = 0
        for pid in members:
            _, comm, rss, cwd = table[pid]
            total += rss
            key = folder_of(cwd, args.folder)
            parts[key] = parts.get(key, 0) + rss
        samples += 1
        for key, value in parts.items():
            if value > folder_peak.get(key, (0, ""))[0]:
                top = max((table[pid] for pid in members if folder_of(table[pid][3], args.folder) == key),
                          key=lambda row: row[2])
                folder_peak[key] = (value, top[1])
        if total > peak:
            peak, peak_at, peak_parts = total, time.time() - start, parts
            peak_top = sorted(((table[pid][2], table[pid][1]) for pid in members), reverse=True)[:4]
        available = mem_available_kb()
        if available is not None and (least_available is None or available < least_available):
            least_available = available
        if status is not None:
            break
        time.sleep(args.interval)
    wall = time.time() - start
    kills_after = oom_kills(args.vmstat)
    if output:
        output.close()

    lines = [f"part {args.label}: wall {wall:.0f} s ({wall / 60:.1f} min), exit {status}"
             + (f", waited {waited:.0f} s for a slot" if args.slots else "")
             + (f", stopped by signal {stopped[0]}" if stopped else "")]
    lines.append(f"part {args.label}: peak resident {gb(peak)} at {peak_at / 60:.1f} min; largest then: "
                 + ", ".join(f"{comm} {gb(rss)}" for rss, comm in peak_top))
    if peak_parts:
        lines.append(f"part {args.label}: at the peak by folder: "
                     + ", ".join(f"{key} {gb(value)}" for key, value in
                                 sorted(peak_parts.items(), key=lambda item: -item[1])[:6]))
    lines.append(f"part {args.label}: peak of each folder: "
                 + ", ".join(f"{key} {gb(value)} ({comm})" for key, (value, comm) in
                             sorted(folder_peak.items(), key=lambda item: -item[1][0])[:12]))
    if least_available is not None:
        lines.append(f"part {args.label}: least memory available on the machine {gb(least_available * 1024)}"
                     f" ({samples} samples every {args.interval:g} s)")
    verdict = 0 if status == 0 and not stopped else (status if status > 0 else 128 - status) or 128 + stopped[0]
    if kills_before is None or kills_after is None:
        lines.append(f"part {args.label}: FAIL: the machine gives no count of out-of-memory kills "
                     f"({args.vmstat}), so a killed process could pass unseen")
        verdict = verdict or 3
    elif kills_after > kills_before:
        lines.append(f"part {args.label}: FAIL: out of memory: the kernel killed "
                     f"{kills_after - kills_before} process(es) during this run")
        verdict = verdict or 3
    if slot:
        slot.close()
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
