# ============================================================================
# test_model.py : property checks of the reference model
# ============================================================================

import math
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(CASES))

import gdm_model as model  # noqa: E402
import gen_vectors  # noqa: E402

TURN = 1 << 20
OUTER_ANGLES = (0.0, 120.0, 240.0)


# ----------------------------------------------------------------------------
# Shared inputs
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def committed():
    references = [model.read_hex(CASES / f"ref_core{core}.hex")
                  for core in range(model.CORES)]
    streams = [model.read_hex(CASES / f"bins_core{core}.hex")
               for core in range(model.CORES)]
    frames = model.read_hex(CASES / "frames.hex")
    return references, streams, frames


def tag_and_seeds(frames):
    found = []
    for start in range(0, len(frames), model.FRAME_WORDS):
        second_words = frames[start + 1:start + model.FRAME_WORDS:2]
        found.append(({word & 0xFF for word in second_words},
                      {word >> 8 & 0xF for word in second_words}))
    return found


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_angle_table_follows_its_formula():
    expected = [round(65536 * math.atan(2.0 ** -k) / (2 * math.pi))
                for k in range(14)]
    assert list(model.CORDIC_ANGLES) == expected


@pytest.mark.parametrize("iterations", list(model.CORDIC_RANGE))
def test_cordic_phase_matches_atan2(iterations):
    # residual angle of the last iteration plus the table's rounding
    residual = math.atan(2.0 ** (1 - iterations)) / (2 * math.pi) * 65536
    tolerance = residual + iterations / 2 + 1

    rng = random.Random(iterations)
    worst = 0.0
    for _ in range(5000):
        angle = rng.uniform(-math.pi, math.pi)
        magnitude = rng.uniform(2 ** 28, 2 ** 31)
        product_i = int(magnitude * math.cos(angle))
        product_q = int(magnitude * math.sin(angle))
        phase = model.cordic_phase(product_i, product_q, iterations)
        exact = math.atan2(product_q, product_i) / (2 * math.pi) * 65536
        error = (phase - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= tolerance


def test_cordic_rejects_iterations_out_of_range():
    with pytest.raises(ValueError):
        model.cordic_phase(1 << 20, 0, 15)


# ----------------------------------------------------------------------------
# Unwrap and fit
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start, step", [
    (0, 0), (1000, 300), (-32768, 32767), (30000, 12000),
    (-20000, -9000), (12345, -32768), (32767, 1),
])
def test_fit_of_exact_line(start, step):
    phases = [model.wrap(start + step * x, 16) for x in range(16)]
    intercept, slope = model.fit_gate(model.unwrap_gate(phases))

    # 771 gives 680 * 771 = 2^19 - 8, a gain of 1 - 2^-16
    assert intercept == 16 * start + 120 * step
    assert abs(slope - 16 * step) <= 1 + abs(step) / 4096


def test_unwrap_crosses_half_turn():
    phases = [model.wrap(30000 + 4000 * x, 16) for x in range(16)]
    unwrapped = model.unwrap_gate(phases)
    assert unwrapped == [30000 + 4000 * x for x in range(16)]


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("step", [int(0.37 * TURN), -int(0.43 * TURN)])
def test_tracker_unwraps_through_turns(step):
    tracker = model.Tracker()
    rng = random.Random(step)
    start = int(0.31 * TURN)

    for sweep in range(12):
        true_phase = start + sweep * step
        # the intercept is known only modulo a turn
        measured = model.wrap(true_phase, 20) + TURN * rng.randint(-8, 7)
        tracked, seed = tracker.update(5, measured, 100, sweep + 1)
        assert seed == (sweep == 0)
        if sweep == 0:
            offset = tracked - true_phase
        assert tracked == true_phase + offset

    assert abs(tracked - (start + offset)) > 4 * TURN
    assert tracker.words[11] >> 32 == 11
    assert tracker.words[11] & 0xFF == 12


def test_tracker_wraps_modulo_2_to_32():
    tracker = model.Tracker()
    tracker.write_half(3, 0, 1, 0x7FFFFFF0)
    tracker.write_half(3, 0, 0, 0)
    tracked, seed = tracker.update(3, 0x40, 0, 1)
    assert not seed
    assert tracked == model.wrap(0x7FFFFFF0 + 0x40, 32)


def test_history_write_sets_valid_flag():
    partition = model.Partition()
    partition.write_config(0x800 + 4 * 9 + 1, 1000)
    assert partition.tracker.valid[9]
    assert partition.read_config(model.CORE_STATUS) >> 8 == 0
    assert partition.read_config(0x800 + 4 * 9 + 1) == 1000


# ----------------------------------------------------------------------------
# Bend projection
# ----------------------------------------------------------------------------

def outer_phases(center, bend_x, bend_y):
    phases = [center]
    for angle in OUTER_ANGLES:
        radians = math.radians(angle)
        phases.append(model.wrap(
            center + round(bend_x * math.cos(radians)
                           + bend_y * math.sin(radians)), 32))
    return phases


@pytest.mark.parametrize("center", [0, 0x7FFFF000, -0x80000000, 123456789])
@pytest.mark.parametrize("amount", [int(0.3 * TURN), -int(2.7 * TURN), 77])
def test_pure_x_bend(center, amount):
    bend_x, bend_y = model.bend(outer_phases(center, amount, 0))
    assert abs(bend_x - amount) <= 2 + abs(amount) / 2 ** 15
    assert abs(bend_y) <= 2


@pytest.mark.parametrize("center", [0, 0x7FFFF000, -0x80000000, 123456789])
@pytest.mark.parametrize("amount", [int(0.3 * TURN), -int(2.7 * TURN), 77])
def test_pure_y_bend(center, amount):
    bend_x, bend_y = model.bend(outer_phases(center, 0, amount))
    assert abs(bend_x) <= 2
    assert abs(bend_y - amount) <= 2 + abs(amount) / 2 ** 15


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_committed_frames_match_model():
    status = model.main(["--cases", str(CASES),
                         "--compare", str(CASES / "frames.hex")])
    assert status == 0


def test_committed_frames_tags_and_seeds(committed):
    _, _, frames = committed
    assert len(frames) == 4 * model.FRAME_WORDS
    assert tag_and_seeds(frames) == [({1}, {0xF}), ({2}, {0}), ({3}, {0}),
                                     ({4}, {0})]


def test_skew_leaves_frames_unchanged(committed):
    references, streams, frames = committed
    design = model.run_streams(references, streams, skew=(0, 13, 32, 5))
    assert model.flatten_frames(design.frames) == frames


def test_recovered_bend_follows_fiber(committed):
    _, _, frames = committed
    fiber = gen_vectors.Fiber(gen_vectors.SEED)

    def field(frame, word, shift):
        return model.wrap(frames[frame * model.FRAME_WORDS + word] >> shift,
                          32) / TURN

    for grating in range(model.GRATINGS):
        for frame in range(1, 4):
            sweep = frame + 1
            for truth, measured in (
                    (fiber.bend_x, lambda f: field(f, 2 * grating, 32)),
                    (fiber.bend_y, lambda f: field(f, 2 * grating, 0))):
                expected = truth(grating, sweep) - truth(grating, 1)
                assert abs(measured(frame) - measured(0) - expected) < 0.003


# ----------------------------------------------------------------------------
# Framing errors
# ----------------------------------------------------------------------------

def test_early_tlast_loses_only_its_sweep(committed):
    references, streams, _ = committed
    glitch = 2 * model.BINS_PER_SWEEP + 700

    def last(core, position, tlast):
        return tlast or (core == 2 and position == glitch)

    design = model.run_streams(references, streams, last=last)
    waited = [r.grating for r in design.results[2] if r.tag == 2]
    assert waited == list(range(700 // model.BINS_PER_GATE))
    assert [tag for tag, _ in design.frames] == [1, 3, 4]
    assert design.frame_buffer.dropped == 1
    assert design.framing.framing_register() == 0x04
    assert design.framing_register() == 0xB04


def test_missing_tlast_loses_two_sweeps(committed):
    references, streams, _ = committed
    lost = 2 * model.BINS_PER_SWEEP - 1

    def last(core, position, tlast):
        return tlast and not (core == 3 and position == lost)

    design = model.run_streams(references, streams, last=last)
    tags = [r.tag for r in design.results[3]]
    assert tags == [1] * 127 + [3] * 128 + [4] * 128
    assert [tag for tag, _ in design.frames] == [3, 4]
    assert design.frame_buffer.dropped == 1
    assert design.framing.framing_register() == 0x80
    assert design.framing_register() == 0x780


# ----------------------------------------------------------------------------
# Slow sink
# ----------------------------------------------------------------------------

def held_run(references, streams, read_when):
    """Each frame is being read until read_when(started) is true, where
    started lists the tags whose grating 0 has arrived."""
    design = model.EbroGdm()
    design.frame_buffer.hold_reads = True
    for core in range(model.CORES):
        design.load_reference(core, references[core])
        design.set_enable(core, True)
    started = []
    for inputs in model.stream_cycles(streams):
        design.step(inputs)
        tag = design.frame_buffer.tag
        if tag is not None and tag not in started:
            started.append(tag)
        if design.frame_buffer.reading and read_when(design, started):
            design.frame_buffer.frame_read()
    return design


def test_unread_frame_drops_later_ones(committed):
    references, streams, frames = committed
    design = held_run(references, streams, lambda design, started: False)
    assert [tag for tag, _ in design.frames] == [1]
    assert design.frame_buffer.dropped == 3
    assert model.flatten_frames(design.frames) == frames[:model.FRAME_WORDS]


def test_frames_read_within_a_sweep_are_all_sent(committed):
    references, streams, frames = committed

    # each frame read before the next one completes
    def read_when(design, started):
        return design.frames[-1][0] + 1 in started

    design = held_run(references, streams, read_when)
    assert model.flatten_frames(design.frames) == frames
    assert design.frame_buffer.dropped == 0


def test_late_read_loses_one_whole_frame(committed):
    references, streams, frames = committed

    # frame 1 read only after frame 2 has completed, later ones in time
    def read_when(design, started):
        return design.frames[-1][0] + (2 if len(design.frames) == 1 else 1) in started

    design = held_run(references, streams, read_when)
    assert [tag for tag, _ in design.frames] == [1, 3, 4]
    assert design.frame_buffer.dropped == 1
    words = model.FRAME_WORDS
    assert model.flatten_frames(design.frames) == frames[:words] + frames[2 * words:]


# ----------------------------------------------------------------------------
# Alignment drop bits
# ----------------------------------------------------------------------------

IDLE_INPUTS = [None] * model.CORES


def enabled_design():
    design = model.EbroGdm()
    for core in range(model.CORES):
        design.load_reference(core, [0] * model.BINS_PER_SWEEP)
        design.set_enable(core, True)
    return design


def push_heads(design, heads):
    for core, (tag, grating) in enumerate(heads):
        if tag is not None:
            design.aligner.push(core, model.Result(grating, tag, 0, 0, 0))


@pytest.mark.parametrize("core", range(model.CORES))
def test_head_drop_flags_its_core(core):
    design = enabled_design()
    push_heads(design, [(7, 4 if k == core else 5) for k in range(4)])
    design.step(IDLE_INPUTS)
    assert design.framing_register() == 0x100 << core
    assert all(len(fifo) == (0 if k == core else 1)
               for k, fifo in enumerate(design.aligner.fifos))


def test_equally_old_heads_dropped_together():
    design = enabled_design()
    push_heads(design, [(7, 3), (7, 9), (7, 3), (8, 0)])
    design.step(IDLE_INPUTS)
    assert design.framing_register() == 0x500


def test_tag_age_wraps_past_255():
    design = enabled_design()
    push_heads(design, [(255, 100), (0, 2), (255, 100), (255, 100)])
    design.step(IDLE_INPUTS)
    assert design.framing_register() == 0xD00


def test_drop_wins_over_clear_in_the_same_cycle():
    design = enabled_design()
    design.framing_value = 0x3F1
    push_heads(design, [(7, 4), (7, 5), (7, 5), (7, 5)])
    design.step(IDLE_INPUTS, framing_clear=0x311)
    assert design.framing_register() == 0x1E0


def test_full_fifo_and_flush_set_no_drop_bit():
    design = enabled_design()
    for grating in range(5):
        push_heads(design, [(None, 0), (3, grating), (None, 0), (None, 0)])
    push_heads(design, [(3, 1), (None, 0), (3, 1), (None, 0)])
    design.step(IDLE_INPUTS)
    assert design.aligner.dropped_results == 1
    assert design.framing_register() == 0
    for core in range(model.CORES):
        design.set_enable(core, False)
    assert not any(design.aligner.fifos)
    assert design.framing_register() == 0


def test_disabled_core_heads_still_dropped():
    design = enabled_design()
    push_heads(design, [(None, 0), (2, 5), (None, 0), (None, 0)])
    push_heads(design, [(None, 0), (2, 6), (None, 0), (None, 0)])
    design.set_enable(1, False)
    push_heads(design, [(2, 6), (None, 0), (2, 6), (2, 6)])
    design.step(IDLE_INPUTS)
    assert design.framing_register() == 0x200
    assert len(design.frame_buffer.arrived) == 1
    assert not any(design.aligner.fifos)


def test_reset_clears_framing():
    design = enabled_design()
    design.framing_value = 0xFFF
    push_heads(design, [(1, 1), (None, 0), (None, 0), (None, 0)])
    design.reset()
    assert design.framing_register() == 0
    assert not any(design.aligner.fifos)
    assert not any(p.enabled or p.ref_loaded for p in design.partitions)


def test_disabled_core_gives_no_frame(committed):
    references, streams, _ = committed
    design = model.EbroGdm()
    for core in range(model.CORES):
        design.load_reference(core, references[core])
        design.set_enable(core, core != 1)
    for inputs in model.stream_cycles(streams):
        design.step(inputs)
    assert design.frames == []
    assert design.results[1] == []
    assert len(design.results[0]) == 4 * model.GRATINGS


def test_enable_refused_without_reference():
    design = model.EbroGdm()
    assert not design.set_enable(0, True)
    design.load_reference(0, [0] * model.BINS_PER_SWEEP)
    assert design.set_enable(0, True)
    design.core_write(0, model.CORE_CTRL, 0)
    assert not design.partitions[0].enabled
