# ============================================================================
# sync.py : correlator metric and sync control state machine
# ============================================================================

import numpy as np

SPAN = 8
LENGTH = 64
SEARCH, HOLD, SYNC = 0, 1, 2


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

def metric(r_i, r_q, s_i, s_q, tau):
    """Q, Rn and the coarse hit of every window ending at r(j), j from 0."""
    r_i = np.asarray(r_i, dtype=np.int64)
    r_q = np.asarray(r_q, dtype=np.int64)
    s_i = np.asarray(s_i, dtype=np.int64)
    s_q = np.asarray(s_q, dtype=np.int64)
    count = len(r_i)
    pad_i = np.concatenate([np.zeros(LENGTH - 1, dtype=np.int64), r_i])
    pad_q = np.concatenate([np.zeros(LENGTH - 1, dtype=np.int64), r_q])
    p_i = np.zeros(count, dtype=np.int64)
    p_q = np.zeros(count, dtype=np.int64)
    energy = np.zeros(count, dtype=np.int64)
    for n in range(LENGTH):
        x_i = pad_i[n:n + count]
        x_q = pad_q[n:n + count]
        p_i += x_i * s_i[n] + x_q * s_q[n]
        p_q += x_q * s_i[n] - x_i * s_q[n]
        energy += x_i * x_i + x_q * x_q

    # Common shift to 16 bits
    shift = np.zeros(count, dtype=np.int64)
    for k in range(11):
        shift = np.where((shift == k) & ((energy >> (2 * k)) >= 65536), k + 1, shift)
    rn = energy >> (2 * shift)
    pn_i = p_i >> (shift + 3)
    pn_q = p_q >> (shift + 3)
    q = pn_i * pn_i + pn_q * pn_q
    hit = (np.arange(count) >= LENGTH - 1) & (4 * q > tau * rn)
    return q, rn, hit


# ----------------------------------------------------------------------------
# Sync control
# ----------------------------------------------------------------------------

def sync_control(q, rn, hit, run, timeout, hold_peaks, frame, blanked=None):
    """Runs the state machine over the ticks of the windows.

    run gives RUN at each tick. A tick marked in blanked takes no hit and
    makes no timeout, while waited counts on. Returns the peak samples
    marked with demod_sync, the windows that time out and the state after
    each tick.
    """
    state, waited, taken, since, confirmed = SEARCH, 0, 0, 0, 0
    searching, found, best = False, False, 0
    marks, timeouts, states = [], [], []
    limit = max(timeout, 1)
    if blanked is None:
        blanked = np.zeros(len(q), dtype=bool)
    for w in range(len(q)):
        take = last = opening = False
        if not run[w]:
            state, waited, taken, since, confirmed, searching = SEARCH, 0, 0, 0, 0, False
        elif state == SEARCH:
            if searching:
                take, last = True, taken == SPAN
                taken += 1
            elif hit[w] and not blanked[w]:
                searching = opening = take = True
                taken = 1
            elif waited + 1 >= limit and not blanked[w]:
                waited = 0
                timeouts.append(w)
            else:
                waited += 1
        elif state == HOLD:
            since += 1
            if 56 <= since <= 72:
                take = True
                if since == 56:
                    searching = opening = True
                last = since == 72
        else:
            step = since + 1
            if step >= frame:
                state, waited, searching = SEARCH, 0, False
            else:
                since = step
                if step >= 56 and (step % 64 >= 56 or step % 64 <= 8):
                    take = True
                    if step % 64 == 56:
                        searching = opening = True
                    last = step % 64 == 8

        # Fine search, a tie keeping the earlier window
        if take and opening:
            best, found = w, bool(hit[w])
        elif take:
            if q[w] * rn[best] > q[best] * rn[w]:
                best = w
            found = found or bool(hit[w])
        if take and last and searching:
            searching = False
            if found:
                since = w - best
                if state == SEARCH:
                    if hold_peaks == 0:
                        state = SYNC
                        marks.append(best)
                    else:
                        state, confirmed = HOLD, 0
                elif state == HOLD:
                    if confirmed + 1 >= hold_peaks:
                        state = SYNC
                        marks.append(best)
                    else:
                        confirmed += 1
                else:
                    marks.append(best)
            elif state == HOLD:
                state, waited = SEARCH, 0
        states.append(state)
    return marks, timeouts, states
