#!/usr/bin/env python3
# =============================================================================
# steps.py  Runs the CI make steps side by side
# =============================================================================

import argparse
import os
import re
import signal
import sys
import threading
import time

STEP_NAME = re.compile(r"^[A-Za-z0-9_.+-]+$")
VARIABLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*=\S*$")
PINNED = ("FLOW_THREADS", "SIGNOFF_JOBS")
PASS, FAIL, NOT_RUN, WAITING, RUNNING = "PASS", "FAIL", "NOT RUN", "waiting", "running"
LOG_LINES = 200
POLL_SECONDS = 0.5
SAMPLE_SECONDS = 2.0
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
CLOCK_TICKS = os.sysconf("SC_CLK_TCK")
GIGABYTE = 2**30


class ListError(Exception):
    pass


# A closed output stops no step, since the logs and the summary file hold everything.
def say(text):
    try:
        print(text, flush=True)
    except OSError:
        pass


class Step:
    def __init__(self, name, needs, rank):
        self.name = name
        self.needs = needs
        self.rank = rank
        self.threads = 1
        self.state = WAITING
        self.reason = ""
        self.pid = None
        self.start = None
        self.seconds = 0.0
        self.processor = 0.0
        self.memory = 0
        self.cores = 0.0


# ------------------------------------------------------------------------------
# Step list: STEP or STEP:NEEDED,NEEDED, STEP=THREADS and STEP:NAME=VALUE
# ------------------------------------------------------------------------------
def read_steps(entries, thread_entries, setting_entries, budget):
    steps = {}
    for rank, entry in enumerate(entries):
        name, colon, needs = entry.partition(":")
        names = needs.split(",") if colon else []
        for word in [name] + names:
            if not STEP_NAME.match(word):
                raise ListError(f"entry '{entry}': '{word}' is no step name")
        if name in steps:
            raise ListError(f"step {name} is listed twice")
        steps[name] = Step(name, names, rank)

    given = set()
    for entry in thread_entries:
        name, equals, value = entry.partition("=")
        if not equals or not value.isdigit() or int(value) < 1:
            raise ListError(f"threads entry '{entry}' is not STEP=N with N at least 1")
        if name not in steps:
            raise ListError(f"threads entry '{entry}' names no step of the list")
        if name in given:
            raise ListError(f"threads of step {name} are given twice")
        if int(value) > budget:
            raise ListError(f"step {name} takes {value} threads, over the budget of {budget}")
        steps[name].threads = int(value)
        given.add(name)

    settings = {}
    for entry in setting_entries:
        name, colon, variable = entry.partition(":")
        if not colon or not VARIABLE.match(variable):
            raise ListError(f"settings entry '{entry}' is not STEP:NAME=VALUE")
        if name not in steps:
            raise ListError(f"settings entry '{entry}' names no step of the list")
        if variable.split("=")[0] in PINNED:
            raise ListError(f"settings entry '{entry}' sets a thread count, which the threads entries give")
        settings.setdefault(name, []).append(variable)

    for step in steps.values():
        for need in step.needs:
            if need not in steps:
                raise ListError(f"step {step.name} needs {need}, which is not in the list")

    # A step met again on its own path closes a loop.
    done = set()
    for first in steps:
        path, stack = [first], [iter(steps[first].needs)]
        while stack:
            need = next(stack[-1], None)
            if need is None:
                stack.pop()
                done.add(path.pop())
            elif need in path:
                loop = path[path.index(need):] + [need]
                raise ListError("steps need each other in a loop: " + " -> ".join(loop))
            elif need not in done:
                path.append(need)
                stack.append(iter(steps[need].needs))
    return steps, settings


# ------------------------------------------------------------------------------
# Processes of a step: its session, and its descendants that left it
# ------------------------------------------------------------------------------
def process_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat", "rb") as handle:
                text = handle.read()
        except OSError:
            continue
        fields = text[text.rindex(b")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[3]), int(fields[21]) * PAGE_BYTES,
                             sum(int(field) for field in fields[11:15]))
    return table


def members(leader, table):
    children = {}
    for pid, (parent, _, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found = {pid for pid, (_, session, _, _) in table.items() if session == leader}
    queue = [leader]
    while queue:
        for child in children.get(queue.pop(), []):
            found.add(child)
            queue.append(child)
    return found


# ------------------------------------------------------------------------------
# Load of each running step: resident memory and processor time of its
# processes, the time of reaped children included
# ------------------------------------------------------------------------------
class Sampler(threading.Thread):
    def __init__(self):
        super().__init__(daemon=True)
        self.lock = threading.Lock()
        self.steps = {}
        self.ticks = {}
        self.peak = 0
        self.halt = threading.Event()

    def watch(self, step):
        with self.lock:
            self.steps[step.pid] = step

    def forget(self, step):
        with self.lock:
            self.steps.pop(step.pid, None)
            self.ticks.pop(step.pid, None)

    def sample(self):
        table = process_table()
        now = time.monotonic()
        with self.lock:
            in_use = 0
            for leader, step in self.steps.items():
                pids = members(leader, table)
                memory = sum(table[pid][2] for pid in pids)
                ticks = sum(table[pid][3] for pid in pids)
                step.memory = max(step.memory, memory)
                in_use += memory
                if leader in self.ticks:
                    before, then = self.ticks[leader]
                    step.cores = max(step.cores, (ticks - before) / CLOCK_TICKS / (now - then))
                self.ticks[leader] = (ticks, now)
            self.peak = max(self.peak, in_use)

    def run(self):
        while not self.halt.wait(SAMPLE_SECONDS):
            self.sample()


# ------------------------------------------------------------------------------
# One step: make in a session of its own, its output to its log
# ------------------------------------------------------------------------------
def start_step(step, make, logs, origin, variables):
    path = os.path.join(logs, step.name + ".log")
    log = os.open(path, os.O_WRONLY | os.O_CREAT | os.O_TRUNC, 0o644)
    # One recipe at a time, whatever -j the ci target had, since the threads are pinned.
    command = [make, "--no-print-directory", "-j1", step.name,
               f"FLOW_THREADS={step.threads}", f"SIGNOFF_JOBS={step.threads}"] + variables
    actions = [(os.POSIX_SPAWN_OPEN, 0, "/dev/null", os.O_RDONLY, 0),
               (os.POSIX_SPAWN_DUP2, log, 1),
               (os.POSIX_SPAWN_DUP2, log, 2)]
    # Python ignores SIGPIPE and SIGXFSZ, and a spawned make would keep that.
    defaults = (signal.SIGPIPE, signal.SIGXFSZ, signal.SIGINT, signal.SIGTERM, signal.SIGHUP)
    step.start = time.monotonic()
    try:
        step.pid = os.posix_spawnp(make, command, os.environ, file_actions=actions,
                                   setsid=True, setsigdef=defaults)
    except OSError as error:
        os.write(log, f"ci: {make} did not start: {error}\n".encode())
        step.state, step.reason = FAIL, f"{make} did not start"
        say(f"ci: {step.name} FAIL, {make} did not start: {error}")
        return False
    finally:
        os.close(log)
    step.state = RUNNING
    say(f"ci: start {step.name} at {step.start - origin:.0f} s, threads {step.threads}")
    return True


def show_log(step, logs):
    path = os.path.join(logs, step.name + ".log")
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = [f"no log: {error}"]
    if len(lines) > LOG_LINES:
        lines = [f"({len(lines) - LOG_LINES} lines before these are in {path})"] + lines[-LOG_LINES:]
    if lines:
        say("\n".join(f"{step.name} | {line}" for line in lines))


def signal_steps(running, number):
    table = process_table()
    for step in running.values():
        for pid in members(step.pid, table):
            try:
                os.kill(pid, number)
            except ProcessLookupError:
                pass


# Every process of a step is stopped, since make leaves its recipes running.
def stop_steps(running):
    signal_steps(running, signal.SIGTERM)
    deadline = time.monotonic() + 20
    while running and time.monotonic() < deadline:
        try:
            pid, _, _ = os.wait4(-1, os.WNOHANG)
        except ChildProcessError:
            break
        if pid == 0:
            time.sleep(POLL_SECONDS)
        running.pop(pid, None)
    signal_steps(running, signal.SIGKILL)


# ------------------------------------------------------------------------------
# Schedule: list order is priority. A step that waits for threads, or for a
# running step that it needs, holds the threads that it will lack then, so
# that no later step overtakes it.
# ------------------------------------------------------------------------------
def run(steps, settings, budget, make, logs, origin):
    ordered = sorted(steps.values(), key=lambda step: step.rank)
    running = {}
    stop = []
    sampler = Sampler()
    sampler.start()

    def request_stop(number, frame):
        stop.append(signal.Signals(number).name)

    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, request_stop)

    # a crash of the runner stops every step that it started
    try:
        while not stop:
            settled = False
            while not settled:
                settled = True
                for step in ordered:
                    if step.state != WAITING:
                        continue
                    blocker = next((need for need in step.needs if steps[need].state in (FAIL, NOT_RUN)), None)
                    if blocker:
                        step.state, step.reason, settled = NOT_RUN, f"needs {blocker}", False
                        say(f"ci: {step.name} NOT RUN, {blocker} did not pass")

            free = budget - sum(step.threads for step in running.values())
            unstarted = False
            for step in ordered:
                if free <= 0:
                    break
                if step.state != WAITING or any(steps[need].state not in (PASS, RUNNING) for need in step.needs):
                    continue
                freed = sum(steps[need].threads for need in step.needs if steps[need].state == RUNNING)
                if freed or step.threads > free:
                    free -= max(0, step.threads - freed)
                elif start_step(step, make, logs, origin, settings.get(step.name, [])):
                    running[step.pid] = step
                    sampler.watch(step)
                    free -= step.threads
                else:
                    unstarted = True
            if not running:
                if unstarted:
                    continue
                break

            pid, status, usage = os.wait4(-1, os.WNOHANG)
            if pid == 0:
                time.sleep(POLL_SECONDS)
                continue
            step = running.pop(pid, None)
            if step is None:
                continue
            sampler.forget(step)
            step.seconds = time.monotonic() - step.start
            step.processor = usage.ru_utime + usage.ru_stime
            code = os.waitstatus_to_exitcode(status)
            step.state = PASS if code == 0 else FAIL
            step.reason = "" if code == 0 else (f"exit {code}" if code > 0 else f"signal {-code}")
            say(f"ci: {step.name} {step.state} in {step.seconds:.0f} s")
            show_log(step, logs)
    except BaseException:
        stop_steps(dict(running))
        raise

    if stop:
        say(f"ci: {stop[0]}, stopping {len(running)} running steps")
        now = time.monotonic()
        for step in running.values():
            step.state, step.reason, step.seconds = FAIL, f"stopped by {stop[0]}", now - step.start
        stop_steps(dict(running))
        for step in ordered:
            if step.state == WAITING:
                step.state, step.reason = NOT_RUN, f"stopped by {stop[0]}"
    sampler.halt.set()
    return sampler.peak, (stop[0] if stop else None)


# ------------------------------------------------------------------------------
# Summary: every step, the time in all, and the closing count
# ------------------------------------------------------------------------------
def summary(steps, wall, peak, budget, origin, stopped):
    lines = ["ci: steps: result, seconds, start, threads given, cores in use (mean and sampled peak),"
             " sampled peak memory"]
    for step in sorted(steps.values(), key=lambda step: step.rank):
        if step.state == WAITING:
            step.state, step.reason = NOT_RUN, "never started"
        if step.pid is None:
            lines.append(f"  {step.state:<8} {step.name:<24} {step.reason}")
            continue
        mean = step.processor / step.seconds if step.seconds else 0.0
        lines.append(f"  {step.state:<8} {step.name:<24} {step.seconds:5.0f} s  at {step.start - origin:5.0f} s"
                     f"  {step.threads:2d}  {mean:4.1f} {step.cores:4.1f}  {step.memory / GIGABYTE:5.1f} GB"
                     + (f"  {step.reason}" if step.reason else ""))
    if stopped:
        lines.append(f"ci: stopped by {stopped}")
    lines.append(f"ci: {wall:.0f} s in all, budget {budget} threads, sampled peak {peak / GIGABYTE:.1f} GB")
    passed = sum(1 for step in steps.values() if step.state == PASS)
    lines.append(f"{passed} passed, {len(steps) - passed} failed")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run make steps side by side within a thread budget.")
    parser.add_argument("--logs", required=True, help="folder of the steps' logs")
    parser.add_argument("--budget", type=int, required=True, help="threads in use at once")
    parser.add_argument("--threads", default="", help="STEP=N entries; a step not named takes 1")
    parser.add_argument("--settings", default="", help="STEP:NAME=VALUE entries, make variables of a step")
    parser.add_argument("--make", default="make", help="make command")
    parser.add_argument("steps", nargs="+", help="STEP or STEP:NEEDED,NEEDED")
    options = parser.parse_args()

    try:
        if options.budget < 1:
            raise ListError(f"budget {options.budget} is under one thread")
        steps, settings = read_steps(options.steps, options.threads.split(), options.settings.split(), options.budget)
    except ListError as error:
        say(f"ci: step list: {error}")
        return 2

    os.makedirs(options.logs, exist_ok=True)
    for name in os.listdir(options.logs):
        if name.endswith(".log") or name == "summary.txt":
            os.remove(os.path.join(options.logs, name))

    say(f"ci: {len(steps)} steps, budget {options.budget} threads")
    origin = time.monotonic()
    peak, stopped = run(steps, settings, options.budget, options.make, options.logs, origin)
    lines = summary(steps, time.monotonic() - origin, peak, options.budget, origin, stopped)
    with open(os.path.join(options.logs, "summary.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    say("\n".join(lines))
    return 0 if all(step.state == PASS for step in steps.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
