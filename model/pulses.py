from rgm_model import RESET_MIN_PULSE_PS, ModelError

# Bench timing in ps: a vector line starts DRIVE_SKEW_PS after a rising edge of its clock, and a reset pin
# keeps EDGE_MARGIN_PS from every edge of its clock, outside a flip-flop's recovery and removal windows
SMP_PERIOD_PS = 8138
HCLK_PERIOD_PS = 20000
DRIVE_SKEW_PS = 1000
EDGE_MARGIN_PS = 200
# with +start=running the bench's clocks are fixed in time: clk_smp edge n at (n - 0.5) periods, hclk edge n at
# HCLK_OFFSET_PS + (n - 1) periods
HCLK_OFFSET_PS = 3100
# a pin change or a domain's release keeps this far from every edge of the other clock in the runs that use
# the absolute clocks, so that the first hclk edge after it is not a race
CROSS_MARGIN_PS = 1000


def pulse_edges(delay_ps, length_ps, period_ps, skew_ps=DRIVE_SKEW_PS):
    """A reset pin low from delay_ps after a line for length_ps: (f, k), the first edge after the fall and edge r,
    counted in edges after the line's own, which is skew_ps before the line. Refuses a pin change within
    EDGE_MARGIN_PS of an edge."""
    if length_ps < RESET_MIN_PULSE_PS:
        raise ModelError("reset pulse of %d ps is below the flip-flops' minimum of %d ps"
                         % (length_ps, RESET_MIN_PULSE_PS))
    fall = skew_ps + delay_ps
    rise = fall + length_ps
    for where in (fall, rise):
        phase = where % period_ps
        if min(phase, period_ps - phase, abs(phase - period_ps // 2)) < EDGE_MARGIN_PS:
            raise ModelError("reset pin changes %d ps after an edge, within %d ps of an edge of a %d ps clock"
                             % (phase, EDGE_MARGIN_PS, period_ps))
    return fall // period_ps + 1, rise // period_ps + 1


def clear_phase(rng, period_ps, length_ps, low=0, high=None):
    """A random delay in [low, high) for a pulse of length_ps whose edges keep clear of the clock's edges."""
    high = period_ps if high is None else high
    while True:
        delay = rng.randrange(low, high)
        try:
            pulse_edges(delay, length_ps, period_ps)
        except ModelError:
            continue
        return delay


# ABSOLUTE CLOCKS OF A RUNNING START
# Stream time t (clk_smp cycles) is the instant of clk_smp edge t; the line of cycle c runs DRIVE_SKEW_PS later.


def stream_ps(t):
    return (t - 0.5) * SMP_PERIOD_PS


def stream_time(ps):
    return ps / SMP_PERIOD_PS + 0.5


def hclk_edge_ps(n):
    return HCLK_OFFSET_PS + (n - 1) * HCLK_PERIOD_PS


def hclk_edge_time(n):
    return stream_time(hclk_edge_ps(n))


def hclk_edge_after(ps):
    """The first hclk edge after an instant, and its distance from the nearer hclk edge in ps."""
    n = int((ps - HCLK_OFFSET_PS) // HCLK_PERIOD_PS) + 2
    while hclk_edge_ps(n - 1) > ps:
        n -= 1
    while hclk_edge_ps(n) <= ps:
        n += 1
    return n, min(hclk_edge_ps(n) - ps, ps - hclk_edge_ps(n - 1))
