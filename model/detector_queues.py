# ============================================================================
# detector_queues.py : search of the detector's waiting queues over streams
# ============================================================================

import argparse
import sys

# The detector's queues at the level of vertices per pixel beat: the active
# group, the ordered entries, the group slots and the vertex queue. Every
# stream of two tiles that ends each tile on a beat of the adversary's
# choice is searched, so a tile's 256 beats are covered by its shortest
# prefix. The vertex queue's output is taken as never held, since the
# queue behind it holds several tiles.

WINDOW_BEATS = 8
TILE_VERTICES = 32


class Queues:
    def __init__(self, slots, entries, picks, depth):
        self.slots = slots
        self.entries = entries
        self.picks = picks
        self.depth = depth

    def step(self, state, beat, forced):
        """One cycle. beat is (vertices, tile end) or None; forced beats are
        taken whatever the ready, as rows 0 and 1 are."""
        budget, active, waiting, slot_count, slots_full, entries_full, ready, queued, tiles, prefix = state
        fire = beat is not None and (ready or forced)
        held = beat is not None and not fire
        keep = vertex = tile_end = False
        vertices = 0
        if fire:
            vertices, tile_end = beat
            keep = vertices > 0 or tile_end
            vertex = vertices == 1 and not tile_end

        # Active group: up to picks vertices a cycle, then the closing word
        done = False
        popped = 1 if queued else 0
        if active is not None:
            left, closes = active
            if closes and left == 0:
                if queued < self.depth:
                    queued += 1
                    done = True
            else:
                taken = min(self.picks, left, self.depth - queued)
                queued += taken
                left -= taken
                done = left == 0 and not closes
            active = (left, closes)
        queued -= popped

        # Waiting groups, in order
        free = active is None or done
        take_entry = free and len(waiting) > 0
        take_incoming = free and not waiting and keep
        store = keep and not take_incoming
        take_slot = take_entry and waiting[0] != (1, False)
        store_slot = store and not vertex
        entries_full_next = not take_entry and (entries_full or (len(waiting) == self.entries - 1 and keep))
        slots_full_next = not take_slot and (slots_full or (slot_count == self.slots - 1 and keep and not vertex))
        if free:
            if take_entry:
                active, waiting = waiting[0], waiting[1:]
            elif take_incoming:
                active = (vertices, tile_end)
            else:
                active = None
        if store:
            waiting = waiting + ((vertices, tile_end),)
        slot_count += int(store_slot) - int(take_slot)
        ready = not (entries_full_next or slots_full_next)

        if fire:
            budget -= vertices
            if tile_end:
                tiles += 1
                budget = TILE_VERTICES
                prefix = WINDOW_BEATS
            elif prefix:
                prefix -= 1
        state = (budget, active, waiting, slot_count, slots_full_next, entries_full_next, ready, queued, tiles, prefix)
        return state, held


def search(queues, tiles, beat_vertices):
    start = (TILE_VERTICES, None, (), 0, False, False, True, 0, 0, 0)
    seen = {start}
    stack = [(start, ())]
    most = {"slots": 0, "entries": 0, "queued": 0}
    while stack:
        state, stream = stack.pop()
        most["slots"] = max(most["slots"], state[3])
        most["entries"] = max(most["entries"], len(state[2]))
        most["queued"] = max(most["queued"], state[7])
        if state[8] >= tiles:
            continue
        budget = state[0]
        if state[9]:
            beats, forced = [(0, False)], True
        else:
            top = min(budget, beat_vertices)
            beats = [(count, end) for end in (False, True) for count in range(top + 1)]
            forced = False
        for beat in beats:
            following, held = queues.step(state, beat, forced)
            if held:
                return False, stream + (beat,), most, len(seen)
            if following not in seen:
                seen.add(following)
                stack.append((following, stream + (beat,) if len(stream) < 64 else stream))
    return True, None, most, len(seen)


def main():
    parser = argparse.ArgumentParser(description="Search every stream of tiles of up to 32 vertices for a held input")
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--entries", type=int, default=8)
    parser.add_argument("--picks", type=int, default=4)
    parser.add_argument("--depth", type=int, default=48)
    parser.add_argument("--tiles", type=int, default=2)
    parser.add_argument("--beat-vertices", type=int, default=32, help="most vertices in one pixel beat")
    options = parser.parse_args()

    queues = Queues(options.slots, options.entries, options.picks, options.depth)
    clear, stream, most, states = search(queues, options.tiles, options.beat_vertices)
    settings = "%d slots, %d entries, %d picks, queue of %d" % (options.slots, options.entries, options.picks, options.depth)
    if clear:
        print("detector_queues: PASS: %s; %d states, never held; at most %d slots, %d entries, %d queued"
              % (settings, states, most["slots"], most["entries"], most["queued"]))
        return 0
    beats = [count for count, _ in stream]
    while beats and beats[0] == 0:
        beats.pop(0)
    print("detector_queues: FAIL: %s; input held after the beats %s (vertices per beat, leading empty beats left out)"
          % (settings, beats))
    return 1


if __name__ == "__main__":
    sys.exit(main())
