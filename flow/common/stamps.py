#!/usr/bin/env python3
# Content records of flow outputs

import hashlib
import json
import os
import re
import shutil
import stat
import sys
import time

USAGE = """usage:
  stamps.py record [--settings TEXT] OUTPUT... -- INPUT...
  stamps.py stale [--settings TEXT] OUTPUT... -- INPUT...
  stamps.py restart [--settings TEXT] OUTPUT... -- INPUT...
  stamps.py settle FOLDER...
An INPUT is a file, program:NAME (an executable on the path) or tree:FOLDER.
stale exits 0 where the outputs must be made again, 1 where they are kept."""

SUFFIX = ".inputs"
MISSING = "missing"
KEPT = 1
FAILED = 2

# Step between the times given to outputs that are put back in order, in ns
TIME_STEP = 1000


class Hashes:
    """SHA-256 of files, kept across calls while a file's status is unchanged"""

    def __init__(self, path):
        self.path = path
        self.entries = {}
        self.changed = False
        if path and os.path.exists(path):
            try:
                with open(path) as cache:
                    self.entries = json.load(cache)
            except (OSError, ValueError):
                self.entries = {}

    @staticmethod
    def key(status):
        return "%d:%d:%d:%d:%d" % (status.st_dev, status.st_ino, status.st_size,
                                   status.st_mtime_ns, status.st_ctime_ns)

    def file(self, path):
        real = os.path.realpath(path)
        try:
            status = os.stat(real)
        except FileNotFoundError:
            return MISSING
        if not stat.S_ISREG(status.st_mode):
            raise ValueError("%s is not a file" % path)
        entry = self.entries.get(real)
        if entry and entry[0] == self.key(status):
            return entry[1]
        digest = hashlib.sha256()
        with open(real, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        # Cache only what did not change while it was read
        if self.key(os.stat(real)) == self.key(status):
            self.entries[real] = [self.key(status), digest.hexdigest()]
            self.changed = True
        return digest.hexdigest()

    def moved(self, path, digest):
        real = os.path.realpath(path)
        self.entries[real] = [self.key(os.stat(real)), digest]
        self.changed = True

    def save(self):
        if not (self.path and self.changed):
            return
        kept = {path: entry for path, entry in self.entries.items() if os.path.exists(path)}
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        temporary = "%s.%d" % (self.path, os.getpid())
        with open(temporary, "w") as cache:
            json.dump(kept, cache, indent=0, sort_keys=True)
        os.replace(temporary, self.path)


hashes = Hashes(os.environ.get("STAMPS_CACHE"))


def name(path):
    """A path as records hold it: relative inside the project, else absolute"""
    absolute = os.path.abspath(path)
    root = os.getcwd()
    if absolute.startswith(root + os.sep):
        return os.path.relpath(absolute, root)
    return absolute


def token_name(token):
    if token.startswith("tree:"):
        return "tree:" + name(token[len("tree:"):])
    if token.startswith("program:"):
        return token
    return name(token)


def tree_files(folder):
    for root, folders, files in os.walk(folder):
        folders[:] = sorted(entry for entry in folders if entry != "__pycache__")
        for file in sorted(files):
            if not file.endswith(".pyc"):
                yield os.path.join(root, file)


def tree_digest(folder):
    if not os.path.isdir(folder):
        return MISSING
    digest = hashlib.sha256()
    for path in tree_files(folder):
        digest.update(("%s %s\n" % (os.path.relpath(path, folder), hashes.file(path))).encode())
    return digest.hexdigest()


def program_digest(program):
    """The resolved executable, and for a wrapper script the programs it names"""
    found = shutil.which(program)
    if not found:
        return MISSING
    real = os.path.realpath(found)
    digest = hashlib.sha256(("%s %s\n" % (real, hashes.file(real))).encode())
    with open(real, "rb") as data:
        head = data.read(1 << 16)
    if head.startswith(b"#!"):
        body = head.decode(errors="replace").split("\n", 1)[-1]
        for path in sorted(set(re.findall(r"/[\w./+-]+", body))):
            if os.path.isfile(path) and os.access(path, os.X_OK):
                digest.update(("%s %s\n" % (path, hashes.file(path))).encode())
    return digest.hexdigest()


def digest(token):
    if token.startswith("tree:"):
        return tree_digest(token[len("tree:"):])
    if token.startswith("program:"):
        return program_digest(token[len("program:"):])
    return hashes.file(token)


def modified(path):
    try:
        return os.stat(path).st_mtime_ns
    except FileNotFoundError:
        return 0


def latest_time(token):
    """Newest modification time of an input, as the stage scripts' rules see it"""
    if token.startswith("program:"):
        return 0
    if token.startswith("tree:"):
        return max((modified(path) for path in tree_files(token[len("tree:"):])), default=0)
    return modified(token)


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Record:
    def __init__(self, path):
        self.path = path
        self.outputs = []
        self.inputs = []
        self.settings = None
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split(" ", 2)
                if len(fields) != 3 or fields[0] not in ("output", "input", "settings"):
                    raise ValueError("%s: unreadable line '%s'" % (path, line.strip()))
                kind, value, subject = fields
                if kind == "output":
                    self.outputs.append((value, subject))
                elif kind == "input":
                    self.inputs.append((value, subject))
                else:
                    self.settings = (value, subject)

    def output_change(self):
        for value, path in self.outputs:
            if not os.path.exists(path):
                return "%s is missing" % path
        for value, path in self.outputs:
            if hashes.file(path) != value:
                return "%s changed after it was recorded" % path
        return None

    def input_change(self):
        for value, token in self.inputs:
            present = digest(token)
            if present != value:
                return "%s is missing" % token if present == MISSING else "%s changed" % token
        return None

    def missing_inputs(self):
        return [token for value, token in self.inputs
                if not token.startswith(("program:", "tree:")) and not os.path.exists(token)]

    def change(self):
        """What differs from the record, or None"""
        return self.output_change() or self.input_change()

    def remove(self):
        for value, path in self.outputs:
            if os.path.exists(path):
                os.remove(path)
        os.remove(self.path)


def record_path(outputs):
    return outputs[0] + SUFFIX


def read_record(outputs):
    path = record_path(outputs)
    return Record(path) if os.path.exists(path) else None


def change(outputs, inputs, settings):
    """Why the outputs must be made again, or None"""
    for output in outputs:
        if not os.path.exists(output):
            return "it is missing" if output == outputs[0] else "%s is missing" % name(output)
    record = read_record(outputs)
    if record is None:
        return "it has no record"
    if [path for value, path in record.outputs] != [name(output) for output in outputs]:
        return "its record lists other outputs"
    recorded = [token for value, token in record.inputs]
    given = [token_name(token) for token in inputs]
    for token in given:
        if token not in recorded:
            return "%s is a new input" % token
    for token in recorded:
        if token not in given:
            return "%s is no longer an input" % token
    if (record.settings[0] if record.settings else None) != (text_digest(settings) if settings else None):
        return "its settings changed"
    return record.change()


def record(outputs, inputs, settings):
    lines = []
    for output in outputs:
        value = hashes.file(output)
        if value == MISSING:
            raise ValueError("%s was not made" % name(output))
        lines.append("output %s %s" % (value, name(output)))
    for token in inputs:
        lines.append("input %s %s" % (digest(token), token_name(token)))
    if settings:
        lines.append("settings %s %s" % (text_digest(settings), " ".join(settings.split())))
    temporary = "%s.%d" % (record_path(outputs), os.getpid())
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, record_path(outputs))


def stale(outputs, inputs, settings):
    reason = change(outputs, inputs, settings)
    if reason is None:
        return KEPT
    print("content: remake %s, %s" % (name(outputs[0]), reason), flush=True)
    return 0


def restart(outputs, inputs, settings):
    present = [output for output in outputs if os.path.exists(output)]
    if not present:
        if os.path.exists(record_path(outputs)):
            os.remove(record_path(outputs))
        return 0
    reason = change(outputs, inputs, settings)
    if reason is None:
        return 0
    for output in present:
        os.remove(output)
    if os.path.exists(record_path(outputs)):
        os.remove(record_path(outputs))
    print("restart: %s removed, %s" % (name(outputs[0]), reason), flush=True)
    return 0


def in_order(entries, first_time):
    """Records in time order, each after the records that make its inputs"""
    made_by = {path: entry.path for entry in entries for value, path in entry.outputs}
    producers = {entry.path: {made_by[token] for value, token in entry.inputs
                              if token in made_by and made_by[token] != entry.path}
                 for entry in entries}
    remaining = sorted(entries, key=first_time)
    ordered = []
    done = set()
    while remaining:
        ready = [entry for entry in remaining if producers[entry.path] <= done]
        entry = ready[0] if ready else remaining[0]
        ordered.append(entry)
        done.add(entry.path)
        remaining.remove(entry)
    return ordered


def settle(folders):
    """Remove outputs whose inputs changed, and put the rest back in order

    A record whose input is still to be made again is left as it is, and
    decided at its own stage, so that a stage made again with the same
    result keeps the stages after it. Kept records are taken in time order,
    each after those that make its inputs. From the first that is older than
    one of its inputs on, their outputs are given new times just before now,
    in that order, so that date rules see them as made after their inputs.
    """
    records = []
    for folder in folders:
        for root, subfolders, files in os.walk(folder):
            for file in files:
                if file.endswith(SUFFIX):
                    records.append(Record(os.path.join(root, file)))

    # Drop records of outputs that are gone
    present = []
    for entry in records:
        if any(os.path.exists(path) for value, path in entry.outputs):
            present.append(entry)
        else:
            os.remove(entry.path)

    def first_time(entry):
        return min(os.stat(path).st_mtime_ns for value, path in entry.outputs if os.path.exists(path))

    present.sort(key=first_time)

    # Sort the records into changed, waiting for an input, and kept
    changed = {}
    waiting = set()
    for entry in present:
        reason = entry.output_change()
        if reason is None and entry.missing_inputs():
            waiting.add(entry.path)
            continue
        reason = reason or entry.input_change()
        if reason:
            changed[entry.path] = reason
    remade = {path for entry in present if entry.path in changed for value, path in entry.outputs}
    for entry in present:
        if entry.path not in changed and any(token in remade for value, token in entry.inputs):
            waiting.add(entry.path)
    for entry in present:
        if entry.path in changed:
            print("content: %s removed, %s" % (entry.outputs[0][1], changed[entry.path]), flush=True)
            entry.remove()
    kept = [entry for entry in present if entry.path not in changed and entry.path not in waiting]

    # Give new times from the first record that is older than an input
    ordered = in_order(kept, first_time)
    start = None
    for index, entry in enumerate(ordered):
        newest_input = max((latest_time(token) for value, token in entry.inputs), default=0)
        if first_time(entry) < newest_input:
            start = index
            break
    moved = []
    if start is not None:
        groups = []
        for entry in ordered[start:]:
            outputs = sorted((os.stat(path).st_mtime_ns, path, value) for value, path in entry.outputs)
            for old in sorted(set(time_ns for time_ns, path, value in outputs)):
                groups.append([(path, value) for time_ns, path, value in outputs if time_ns == old])
        now = time.time_ns()
        for index, group in enumerate(groups):
            new_time = now - (len(groups) - index) * TIME_STEP
            for path, value in group:
                os.utime(path, ns=(new_time, new_time))
                hashes.moved(path, value)
                moved.append(path)
    count = sum(len(entry.outputs) for entry in kept)
    print("content: %s: %d outputs kept, %d of them dated anew in their order, %d records removed, %d waiting"
          % (" ".join(name(folder) for folder in folders), count, len(moved), len(changed), len(waiting)),
          flush=True)
    return 0


def split_arguments(arguments):
    settings = None
    if arguments[:1] == ["--settings"]:
        settings = arguments[1]
        arguments = arguments[2:]
    if "--" not in arguments:
        raise ValueError("no '--' between outputs and inputs")
    separator = arguments.index("--")
    outputs, inputs = arguments[:separator], arguments[separator + 1:]
    if not outputs:
        raise ValueError("no output given")
    return outputs, inputs, settings


def main(arguments):
    if not arguments or arguments[0] not in ("record", "stale", "restart", "settle"):
        print(USAGE, file=sys.stderr)
        return FAILED
    command = arguments[0]
    if command == "settle":
        return settle(arguments[1:])
    outputs, inputs, settings = split_arguments(arguments[1:])
    if command == "record":
        record(outputs, inputs, settings)
        return 0
    if command == "stale":
        return stale(outputs, inputs, settings)
    return restart(outputs, inputs, settings)


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
        hashes.save()
    except Exception as error:
        print("stamps: error: %s" % error, file=sys.stderr)
        status = FAILED
    sys.exit(status)
