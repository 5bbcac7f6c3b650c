"""Runs CI's stages in phases of side-by-side lanes and counts them.

A schedule is a list of phases separated by ';'. A phase is a list of lanes separated by '|', which run side by
side; a phase starts when every lane of the one before has ended. A lane is a list of stages run one after the
other; a word NAME=VALUE in a lane is a make variable for that lane's stages alone. Every stage runs, whatever the
stages before it gave, as the serial loop did.

The schedule must hold each stage of --stages once, and no other: a stage left out, named twice or unknown stops
the run before it starts (exit 2). Each stage's output goes to its own log, which is printed whole when the stage
ends, so that lanes never mix their lines. The last line counts the stages that passed and failed; the exit status
is 1 when any failed.
"""

import argparse
import os
import shlex
import subprocess
import sys
import threading
import time


class ScheduleError(Exception):
    pass


def parse_schedule(text):
    """[[(overrides, [stage, ...]), ...], ...] from the schedule's text."""
    phases = []
    for phase_text in text.split(";"):
        if not phase_text.strip():
            continue
        lanes = []
        for lane_text in phase_text.split("|"):
            words = lane_text.split()
            if not words:
                raise ScheduleError(f"an empty lane in phase '{phase_text.strip()}'")
            overrides = [word for word in words if "=" in word]
            stages = [word for word in words if "=" not in word]
            if not stages:
                raise ScheduleError(f"a lane with no stage: '{lane_text.strip()}'")
            lanes.append((overrides, stages))
        phases.append(lanes)
    if not phases:
        raise ScheduleError("the schedule holds no phase")
    return phases


def check_cover(phases, stages):
    """Raises unless the schedule holds each stage once and nothing else."""
    scheduled = [stage for lanes in phases for _, lane in lanes for stage in lane]
    problems = []
    twice = sorted({stage for stage in scheduled if scheduled.count(stage) > 1})
    if twice:
        problems.append("named more than once: " + " ".join(twice))
    unknown = [stage for stage in dict.fromkeys(scheduled) if stage not in stages]
    if unknown:
        problems.append("not a stage: " + " ".join(unknown))
    missing = [stage for stage in stages if stage not in scheduled]
    if missing:
        problems.append("left out: " + " ".join(missing))
    if len(set(stages)) != len(stages):
        problems.append("the stage list names a stage twice")
    if problems:
        raise ScheduleError("; ".join(problems))


class Runner:
    def __init__(self, command, log_dir):
        self.command = command
        self.log_dir = log_dir
        self.lock = threading.Lock()
        self.results = {}
        self.start = time.monotonic()

    def stamp(self):
        elapsed = int(time.monotonic() - self.start)
        return f"{elapsed // 60:3d}:{elapsed % 60:02d}"

    def run_stage(self, stage, overrides):
        words = [word.replace("{stage}", stage) for word in self.command] + overrides
        log_path = os.path.join(self.log_dir, f"{stage}.log")
        with self.lock:
            print(f"[{self.stamp()}] start {stage}" + (f" ({' '.join(overrides)})" if overrides else ""),
                  flush=True)
        began = time.monotonic()
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            status = None
            with open(log_path, "a") as log:
                log.write(f"run_stages: could not start {' '.join(words)}: {error}\n")
        seconds = int(time.monotonic() - began)
        passed = status == 0
        with self.lock:
            self.results[stage] = passed
            print(f"----- {stage} -----", flush=True)
            with open(log_path, errors="replace") as log:
                sys.stdout.write(log.read())
            verdict = "passed" if passed else f"FAILED (exit {status})"
            print(f"[{self.stamp()}] {stage} {verdict} in {seconds // 60} min {seconds % 60} s", flush=True)
            if not passed:
                print(f"failed: {stage}", flush=True)

    def run_lane(self, overrides, stages):
        for stage in stages:
            self.run_stage(stage, overrides)

    def run(self, phases):
        for number, lanes in enumerate(phases, 1):
            with self.lock:
                names = " | ".join(" ".join(stages) for _, stages in lanes)
                print(f"[{self.stamp()}] phase {number}: {names}", flush=True)
            threads = [threading.Thread(target=self.run_lane, args=lane) for lane in lanes]
            for thread in threads:
                thread.start()
            for thread in threads:
                thread.join()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stages", required=True, help="every stage, space-separated")
    parser.add_argument("--schedule", required=True, help="phases ';', lanes '|', stages and NAME=VALUE words")
    parser.add_argument("--log-dir", required=True, help="folder for one log a stage")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="after '--': the command of one stage, with {stage} for its name")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or not any("{stage}" in word for word in command):
        print("run_stages: FAIL the stage command is missing or has no {stage}", file=sys.stderr)
        return 2
    stages = args.stages.split()
    try:
        phases = parse_schedule(args.schedule)
        check_cover(phases, stages)
    except ScheduleError as error:
        print(f"run_stages: FAIL the schedule: {error}", file=sys.stderr)
        return 2
    os.makedirs(args.log_dir, exist_ok=True)
    runner = Runner(command, args.log_dir)
    print(f"run_stages: {len(stages)} stages in {len(phases)} phases; command: {shlex.join(command)}", flush=True)
    runner.run(phases)
    failed = [stage for stage in stages if not runner.results.get(stage, False)]
    for stage in failed:
        print(f"failed: {stage}")
    print(f"{len(stages) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
