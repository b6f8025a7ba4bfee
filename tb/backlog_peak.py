#!/usr/bin/env python3
# Backlog peak of every command
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import cps_ref  # noqa: E402

BACKLOG_DEPTH = 64


# Ops that must have issued before op k enters. Under the insert rule that is every earlier op that writes or
# reads its destination. With readers_stall off, a writer may enter while its destination still has readers, as
# long as it does not read that destination itself, and a later reader of that destination then waits until the
# older readers have issued. In both cases the producers of their sources must have issued too, since a source
# must be returned before its reader issues.
def peak_entries(ops, readers_stall=True):
    writer = {}
    producers = []
    for op in ops:
        producers.append([writer[handle] for handle in (op.src_x, op.src_y) if handle in writer])
        writer[op.dest] = len(producers) - 1

    issued = set()

    # Mark an op and everything its sources were computed from as issued
    def issue_with(index):
        stack = [index]
        while stack:
            op_index = stack.pop()
            if op_index not in issued:
                issued.add(op_index)
                stack.extend(producers[op_index])

    readers = {}
    writers = {}
    peak = 0
    for k, op in enumerate(ops):
        dest_read = op.dest in (op.src_x, op.src_y)
        for earlier in writers.get(op.dest, []):
            issue_with(earlier)
        if readers_stall or dest_read:
            for earlier in readers.get(op.dest, []):
                issue_with(earlier)
        else:
            for handle in {op.src_x, op.src_y}:
                if writers.get(handle):
                    last_writer = writers[handle][-1]
                    for older in readers.get(handle, []):
                        if older < last_writer:
                            issue_with(older)
        peak = max(peak, k + 1 - len(issued))
        writers.setdefault(op.dest, []).append(k)
        for handle in {op.src_x, op.src_y}:
            readers.setdefault(handle, []).append(k)
    return peak


def main():
    worst = (0, None, None)
    relieved = (0, None, None)
    for opcode, name in sorted(cps_ref.OPCODE_NAMES.items()):
        peaks = [(peak_entries(cps_ref.expand(opcode, n)), n) for n in range(8, 33)]
        peak, n = max(peaks)
        print("backlog_peak: %s at most %d entries waiting (n=%d)" % (name, peak, n))
        worst = max(worst, (peak, name, n))
        peaks = [(peak_entries(cps_ref.expand(opcode, n), readers_stall=False), n) for n in range(8, 33)]
        relieved = max(relieved, max(peaks) + (name,))
    print("backlog_peak: %d of %d entries at most, %s n=%d" % (worst[0], BACKLOG_DEPTH, worst[1], worst[2]))
    print("backlog_peak: a writer entering past its destination's readers would raise it to %d, %s n=%d"
          % (relieved[0], relieved[2], relieved[1]))
    if worst[0] >= BACKLOG_DEPTH:
        print("backlog_peak: FAIL, a command can fill the backlog")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
