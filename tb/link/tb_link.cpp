#include "Vtb_link_top.h"
#include "verilated.h"

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

// CHECKS

int failures = 0;
uint64_t now_ps = 0;

void fail(const char *format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("FAIL at %.3f us: ", now_ps / 1e6);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    if (++failures > 25) {
        std::printf("too many failures\n");
        std::exit(1);
    }
}

void note(const char *format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("%10.3f us  ", now_ps / 1e6);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

// LINK FORMATS

constexpr uint32_t IDLE_WORD = 0x0002AA75u;
constexpr uint32_t TS_ONES = 0xFFFFFFFFu;
constexpr uint32_t TS_ZEROS = 0x00000000u;
constexpr uint32_t TS_EDGES_A = 0x55555555u;
constexpr uint32_t TS_EDGES_B = 0xAAAAAAAAu;
constexpr int SEQ_MOD = 2048;

uint32_t crc32_word(uint32_t crc, uint32_t data) {
    for (int i = 0; i < 32; i++)
        crc = (crc >> 1) ^ ((((crc ^ (data >> i)) & 1u) != 0) ? 0xEDB88320u : 0u);
    return crc;
}

uint32_t frame_crc(const std::vector<uint32_t> &words) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint32_t w : words) crc = crc32_word(crc, w);
    return ~crc;
}

uint8_t crc8_24(uint32_t value) {
    uint8_t c = 0;
    for (int i = 23; i >= 0; i--) {
        bool feedback = (((value >> i) & 1u) != 0) != ((c & 0x80) != 0);
        c = static_cast<uint8_t>((c << 1) ^ (feedback ? 0x07 : 0x00));
    }
    return c;
}

uint32_t frame_header(uint32_t kind, uint32_t length, uint32_t seq) {
    uint32_t top = (kind << 20) | (length << 11) | seq;
    return (top << 8) | crc8_24(top);
}

uint32_t field_word(uint16_t bits) {
    uint32_t w = 0;
    for (int k = 0; k < 16; k++) {
        uint32_t b = (bits >> k) & 1u;
        w |= b << (2 * k);
        w |= (1u - b) << (2 * k + 1);
    }
    return w;
}

bool field_word_ok(uint32_t w) { return ((w ^ (w >> 1)) & 0x55555555u) == 0x55555555u; }

uint16_t field_bits(uint32_t w) {
    uint16_t b = 0;
    for (int k = 0; k < 16; k++) b |= static_cast<uint16_t>(((w >> (2 * k)) & 1u) << k);
    return b;
}

enum Op { OP_WRITE = 1, OP_READ = 2, OP_TRIM = 3, OP_REG_READ = 4, OP_REG_WRITE = 5,
          OP_COMPLETE = 8, OP_READ_DATA = 9, OP_REG_RESP = 10, OP_EVENT = 11 };
enum Status { ST_OK = 0, ST_BAD_REQUEST = 5, ST_UNWRITTEN = 6 };
enum Event { EV_STORAGE_RESET = 1, EV_EPOCH = 2, EV_RETRAIN = 3 };

// RANDOM

std::mt19937 rng(12345);
uint32_t random_word() { return static_cast<uint32_t>(rng()); }
int random_below(int n) { return static_cast<int>(rng() % static_cast<uint32_t>(n)); }
bool chance(int percent) { return random_below(100) < percent; }

// SECTOR STORE, shared truth of the core model

using Sector = std::vector<uint32_t>;

// CORE AND MANAGEMENT MODEL

struct CoreCommand {
    int op, tag, sector, slot;
    bool zero;
    Sector data;
    uint64_t due;
};

struct Completion {
    int op, cmd_op, tag, status;
    uint32_t info;
    int oslot;
};

struct RegRequest {
    bool write;
    int tag, addr;
    uint32_t data;
    uint64_t due;
};

struct Core {
    std::deque<int> free_slots;
    Sector staging[16];
    std::map<int, Sector> store;
    std::deque<CoreCommand> in_flight;
    std::deque<Completion> completions;
    Sector output[4];
    bool output_used[4] = {false, false, false, false};
    uint8_t credit_write = 0, credit_cmd = 0;
    uint64_t completions_popped = 0;
    int held_slots = 0;
    int cmd_stall_rate = 10;
    int delay_min = 20, delay_span = 300;
    int cmd_stall = 0;
    uint64_t tx_cycle = 0;
    uint32_t osl_read = 0;               // word in the output slot's block RAM output register

    std::deque<RegRequest> reg_pending;
    std::deque<RegRequest> reg_responses;
    uint32_t regs[64] = {};
    uint8_t reg_credit = 0;

    std::deque<CoreCommand> taken_log;   // for the host scoreboard
    std::deque<RegRequest> reg_log;

    void reset() {
        free_slots.clear();
        for (int s = 0; s < 16; s++) free_slots.push_back(s);
        for (auto &s : staging) s.assign(256, 0xDEADBEEFu);
        store.clear();
        in_flight.clear();
        completions.clear();
        for (int s = 0; s < 4; s++) { output[s].assign(256, 0); output_used[s] = false; }
        credit_write = credit_cmd = 0;
        held_slots = 0;
        reg_pending.clear();
        reg_responses.clear();
        std::memset(regs, 0, sizeof regs);
        reg_credit = 0;
        taken_log.clear();
        reg_log.clear();
    }

    bool busy() const { return !in_flight.empty() || held_slots != 0; }
};

// HOST MODEL

struct Frame {
    int seq;
    std::vector<uint32_t> words;
};

struct Pending {
    int op, sector, addr;
    bool check_data;
    bool taken;
    Sector expect;
    uint32_t reg_expect;
    int status;
};

struct Host {
    // identity and restart handshake
    uint16_t epoch = 0x3C5A;
    bool started = true;
    bool peer_started = false;
    bool peer_epoch_valid = false;
    uint16_t peer_epoch = 0;
    bool peer_ready = false;
    bool restart_seen = false;        // a peer restart was handled and its EPOCH event is not yet checked
    uint64_t restarts_handled = 0;
    bool own_restart = false;         // the next restart handled is the one the host's own restart makes
    bool undrawn_start_seen = false;  // reported once a run

    // receive alignment
    enum RxState { HUNT, CHECK, LOCKED, UP } rx_state = HUNT;
    static constexpr int RING = 1 << 16;
    std::vector<uint8_t> raw_bits[8];
    std::vector<uint8_t> lane_bits[8];
    uint64_t raw_index = 0;
    uint64_t lane_index[8] = {};
    int lane_skew[8] = {0, 3, 1, 6, 2, 5, 0, 4};
    int64_t marker_end[8];
    uint64_t base[8];
    uint64_t next_word = 0;
    int ts_phase = 0;
    bool ts_whole = false, ts_fine = false;
    uint32_t ts_field_a = 0;
    int good_run = 0, bad_run = 0;
    bool first_ts = true;

    // deframer
    enum FrameState { F_HEADER, F_BODY, F_CHECK } frame_state = F_HEADER;
    std::vector<uint32_t> frame;
    int frame_left = 0;
    int ones_run = 0;
    int header_run = 0;
    int leaky = 0;
    int link_quiet = 0;               // words since a LINK frame passed its CRC
    bool link_failed_once = false;
    int data_wait = -1;               // words since a DATA frame was lost, -1 when none is
    const char *silence = nullptr;    // retrain trigger of the frame watchdogs
    uint64_t rx_words = 0;
    uint64_t link_errors = 0;
    uint64_t retrains = 0;

    // transmit
    bool tx_frames = false;
    int ts_index = 0;
    int ready_sent = 0;
    uint16_t ts_flags = 0;
    std::deque<uint32_t> current;
    std::deque<Frame> replay;
    size_t replay_pos = 0;
    int tx_seq = 0;
    int acked = SEQ_MOD - 1;
    int replay_timer = 0;

    // acknowledgements
    int rx_expected = 0;
    int last_taken() const { return (rx_expected + SEQ_MOD - 1) % SEQ_MOD; }
    bool nak_armed = true;
    bool nak_due = false, dup_due = false;
    int sent_ack = -1;
    int since_link = 0;

    // credits and transactions
    uint8_t granted_write = 0, granted_cmd = 0, granted_reg = 0;
    uint8_t sent_write = 0, sent_cmd = 0, sent_reg = 0;
    std::map<int, Pending> pending_cmd;
    std::map<int, Pending> pending_reg;
    std::map<int, Pending> abandoned_cmd;   // sent before a host restart, may still be taken until the restart is seen
    std::map<int, Pending> abandoned_reg;
    int tag_base = 0;                       // each epoch of the host uses its own half of the tags
    std::map<int, Sector> shadow;
    std::set<int> unknown;
    uint32_t reg_shadow[64] = {};
    int next_tag = 0;
    int traffic = 0;                  // transactions still to start
    int mix_write = 40, mix_read = 35, mix_trim = 5, mix_reg = 15, mix_bad = 5;
    bool reads_only = false;
    uint64_t completed = 0, cmd_completed = 0, events_epoch = 0, events_retrain = 0, events_storage = 0;
    uint64_t frames_since_epoch = 0;  // DATA frames taken since the last EPOCH event
    uint64_t storage_position = 0;    // that count when the last STORAGE_RESET event came
    uint64_t data_frames_in = 0, naks_sent = 0, replays = 0;
    bool first_frame_of_epoch = true;
    bool expect_epoch_event = false;

    uint32_t host_word(uint64_t n) const { return n < sent_words.size() ? sent_words[n] : IDLE_WORD; }
    std::vector<uint32_t> sent_words;

    Host() {
        for (auto &v : lane_bits) v.assign(RING, 0);
        for (auto &v : raw_bits) v.assign(RING, 0);
        for (auto &m : marker_end) m = -1;
    }

    bool training() const { return rx_state == HUNT || rx_state == CHECK; }
    bool ready() const { return (rx_state == LOCKED || rx_state == UP) && !started && !peer_started; }
    int outstanding() const { return (tx_seq - acked - 1 + 2 * SEQ_MOD) % SEQ_MOD; }

    // RECEIVE BITS
    void push_bits(uint8_t bits) {
        uint64_t m = raw_index++;
        for (int l = 0; l < 8; l++) raw_bits[l][m & (RING - 1)] = (bits >> l) & 1u;
        for (int l = 0; l < 8; l++) {
            uint64_t i = lane_index[l]++;
            uint8_t bit = i < static_cast<uint64_t>(lane_skew[l]) ? 0 : raw_bits[l][(i - lane_skew[l]) & (RING - 1)];
            lane_bits[l][i & (RING - 1)] = bit;
            if (rx_state == HUNT && i >= 16) {
                bool hit = true;
                for (int b = 0; b < 16 && hit; b++) {
                    uint8_t want = b < 8 ? 1 : 0;
                    if (lane_bits[l][(i - 15 + b) & (RING - 1)] != want) hit = false;
                }
                if (hit) {
                    marker_end[l] = static_cast<int64_t>(i);
                    hunt_check();
                }
            }
        }
    }

    void hunt_check() {
        int64_t lo = marker_end[0], hi = marker_end[0];
        for (int l = 0; l < 8; l++) {
            if (marker_end[l] < 0) return;
            lo = std::min(lo, marker_end[l]);
            hi = std::max(hi, marker_end[l]);
        }
        if (hi - lo >= 16) return;
        for (int l = 0; l < 8; l++) base[l] = static_cast<uint64_t>(marker_end[l] + 1);
        next_word = 0;
        rx_state = CHECK;
        ts_phase = 4;
        ts_whole = false;
        ts_fine = true;
        good_run = 0;
        bad_run = 0;
        first_ts = true;
    }

    bool word_ready() const {
        if (rx_state == HUNT) return false;
        for (int l = 0; l < 8; l++)
            if (lane_index[l] < base[l] + 4 * next_word + 4) return false;
        return true;
    }

    uint32_t take_word() {
        uint32_t w = 0;
        for (int l = 0; l < 8; l++)
            for (int b = 0; b < 4; b++)
                w |= static_cast<uint32_t>(lane_bits[l][(base[l] + 4 * next_word + b) & (RING - 1)])
                     << (4 * l + b);
        next_word++;
        return w;
    }

    void start_hunt() {
        rx_state = HUNT;
        for (auto &m : marker_end) m = -1;
        frame_state = F_HEADER;
        ones_run = 0;
        leaky = 0;
        clear_watchdogs();
    }

    void clear_watchdogs() {
        link_quiet = 0;
        link_failed_once = false;
        data_wait = -1;
        silence = nullptr;
    }

    // RECEIVE WORDS
    void receive(uint32_t w);
    void training_word(uint32_t w);
    void ts_complete(bool good, uint16_t epoch_field, uint16_t flags_field);
    void frame_word(uint32_t w);
    void frame_done();
    void data_frame(const std::vector<uint32_t> &f);
    void transaction(const std::vector<uint32_t> &f);
    void link_frame(const std::vector<uint32_t> &f);
    void link_error(bool event = true) {
        link_errors++;
        if (rx_state == UP && event) leaky++;
    }
    void retrain(const char *why) {
        retrains++;
        note("host retrains: %s", why);
        start_hunt();
        tx_frames = false;
        ts_index = 0;
        current.clear();
    }
    void peer_restarted();
    void restart_self(uint16_t new_epoch);

    // TRANSMIT
    uint32_t next_tx_word();
    bool new_transaction(std::vector<uint32_t> &f);
    void tick();
};

Host host;
Core core;

void Host::receive(uint32_t w) {
    rx_words++;
    if (rx_state == CHECK || rx_state == LOCKED) training_word(w);
    else if (rx_state == UP) {
        frame_word(w);
        if (++link_quiet >= 12288) silence = "no LINK frame passed";
        if (data_wait >= 0 && ++data_wait >= 12288) silence = "lost DATA frame not resent";
    }
}

void Host::training_word(uint32_t w) {
    if (rx_state == LOCKED && ts_phase == 0 && w != TS_ONES && ready() && peer_ready) {
        rx_state = UP;
        frame_state = F_HEADER;
        ones_run = 0;
        leaky = 0;
        clear_watchdogs();
        frame_word(w);
        return;
    }
    switch (ts_phase) {
    case 0: ts_whole = true; ts_fine = w == TS_ONES; break;
    case 1: ts_fine = ts_fine && w == TS_ONES; break;
    case 2: case 3: ts_fine = ts_fine && w == TS_ZEROS; break;
    case 4: ts_fine = ts_fine && w == TS_EDGES_A; break;
    case 5: ts_fine = ts_fine && w == TS_EDGES_B; break;
    case 6: ts_fine = ts_fine && field_word_ok(w); ts_field_a = w; break;
    default: {
        uint16_t a = field_bits(ts_field_a), b = field_bits(w);
        bool good = ts_whole && ts_fine && field_word_ok(w) && ((b >> 4) & 0xF) == 0 &&
                    (b >> 8) == crc8_24((static_cast<uint32_t>(b & 0xFF) << 16) | a);
        ts_complete(good, a, b);
        break;
    }
    }
    ts_phase = (ts_phase + 1) % 8;
}

void Host::ts_complete(bool good, uint16_t epoch_field, uint16_t flags_field) {
    if (rx_state == CHECK) {
        if (first_ts) { first_ts = false; return; }
        if (!good) { start_hunt(); return; }
        if (++good_run == 4) { rx_state = LOCKED; bad_run = 0; }
        return;
    }
    if (!good) {
        if (++bad_run == 4) start_hunt();
        return;
    }
    bad_run = 0;
    bool f_started = flags_field & 1, f_ack = (flags_field >> 1) & 1;
    bool f_request = (flags_field >> 2) & 1, f_ready = (flags_field >> 3) & 1;
    // The expander draws its epoch by its first lock, so it is never ready without one.
    if (f_ready && epoch_field == 0) fail("peer ready with epoch 0, no epoch drawn");
    if (f_started && epoch_field == 0 && !undrawn_start_seen) {
        undrawn_start_seen = true;
        fail("peer sends its started flag with epoch 0, before drawing its epoch");
    }
    bool restart = (f_started && !peer_started) ||
                   (epoch_field != 0 && (!peer_epoch_valid || epoch_field != peer_epoch));
    peer_started = f_started;
    peer_ready = f_ready && !f_request;
    if (f_ack && started) {
        abandoned_cmd.clear();
        abandoned_reg.clear();
    }
    if (f_ack) started = false;
    if (epoch_field != 0) { peer_epoch = epoch_field; peer_epoch_valid = true; }
    if (restart) peer_restarted();
}

// The expander restarted: its storage is empty and every transaction in flight is gone.
void Host::peer_restarted() {
    restarts_handled++;
    // The host forgot the expander's epoch when it restarted, so it handles a restart of its
    // peer once more. Its link state is already clear, and the expander's storage is kept.
    if (own_restart) {
        own_restart = false;
        note("host handles the restart after its own (epoch %04x)", peer_epoch);
        return;
    }
    note("host sees an expander restart (epoch %04x)", peer_epoch);
    tx_seq = 0;
    acked = SEQ_MOD - 1;
    replay.clear();
    replay_pos = 0;
    current.clear();
    rx_expected = 0;
    nak_armed = true;
    granted_write = granted_cmd = granted_reg = 0;
    sent_write = sent_cmd = sent_reg = 0;
    pending_cmd.clear();
    pending_reg.clear();
    shadow.clear();
    unknown.clear();
    std::memset(reg_shadow, 0, sizeof reg_shadow);
    sent_ack = -1;
}

void Host::restart_self(uint16_t new_epoch) {
    note("host restarts with epoch %04x", new_epoch);
    epoch = new_epoch;
    started = true;
    peer_started = false;
    peer_epoch_valid = false;
    own_restart = true;
    peer_ready = false;
    tx_seq = 0;
    acked = SEQ_MOD - 1;
    replay.clear();
    replay_pos = 0;
    current.clear();
    rx_expected = 0;
    nak_armed = true;
    granted_write = granted_cmd = granted_reg = 0;
    sent_write = sent_cmd = sent_reg = 0;
    for (auto &p : pending_cmd)
        if (p.second.op == OP_WRITE || p.second.op == OP_TRIM) unknown.insert(p.second.sector);
    abandoned_cmd = pending_cmd;
    pending_cmd.clear();
    for (auto &p : pending_reg)
        if (p.second.op == OP_REG_WRITE) reg_shadow[p.second.addr & 63] = 0xFFFFFFFFu;
    abandoned_reg = pending_reg;
    pending_reg.clear();
    tag_base ^= 128;
    sent_ack = -1;
    expect_epoch_event = true;
    start_hunt();
    tx_frames = false;
    ts_index = 0;
}

void Host::frame_word(uint32_t w) {
    if (frame_state == F_HEADER) {
        uint32_t type = w >> 28, length = (w >> 19) & 0x1FF, seq = (w >> 8) & 0x7FF;
        bool check = crc8_24(w >> 8) == (w & 0xFF);
        bool ok = check && ((type == 1 && length != 0) || (type == 2 && length == 2 && seq == 0));
        if (w == IDLE_WORD) { ones_run = 0; header_run = 0; return; }
        if (ok) {
            ones_run = 0;
            header_run = 0;
            frame.assign(1, w);
            frame_left = static_cast<int>(length) + 1;
            frame_state = F_BODY;
            return;
        }
        link_error(header_run % 64 == 0);
        if (header_run == 4 && data_wait < 0) data_wait = 0;
        header_run++;
        if (w == TS_ONES) ones_run = std::min(ones_run + 1, 2);
        else {
            if (w == TS_ZEROS && ones_run == 2) retrain("training sequence from the expander");
            ones_run = 0;
        }
        return;
    }
    frame.push_back(w);
    if (--frame_left == 0) {
        frame_state = F_HEADER;
        frame_done();
    }
}

void Host::frame_done() {
    std::vector<uint32_t> body(frame.begin(), frame.end() - 1);
    bool crc_ok = frame_crc(body) == frame.back();
    bool is_data = (frame[0] >> 28) == 1;
    if (!crc_ok) {
        link_error();
        if (is_data && nak_armed) { nak_due = true; nak_armed = false; naks_sent++; }
        if (is_data && data_wait < 0) data_wait = 0;
        if (!is_data && link_failed_once) silence = "two LINK frames failed";
        if (!is_data) link_failed_once = true;
        return;
    }
    if (is_data) data_frame(frame);
    else {
        link_quiet = 0;
        link_failed_once = false;
        link_frame(frame);
    }
}

void Host::data_frame(const std::vector<uint32_t> &f) {
    int seq = (f[0] >> 8) & 0x7FF;
    int distance = (seq - rx_expected + SEQ_MOD) % SEQ_MOD;
    if (distance == 0) {
        data_wait = -1;
        rx_expected = (rx_expected + 1) % SEQ_MOD;
        nak_armed = true;
        data_frames_in++;
        transaction(f);
    } else if (distance < 1024) {
        if (data_wait < 0) data_wait = 0;
        if (nak_armed) { nak_due = true; nak_armed = false; naks_sent++; }
    } else {
        dup_due = true;
    }
}

void Host::transaction(const std::vector<uint32_t> &f) {
    uint32_t head = f[1];
    int op = head >> 28, tag = (head >> 20) & 0xFF, status = (head >> 16) & 0xF;
    if (op != OP_EVENT && (tag & 128) != tag_base) {
        fail("completion op %d for tag %d of an earlier host epoch", op, tag);
        return;
    }
    bool first = first_frame_of_epoch;
    first_frame_of_epoch = false;
    if (expect_epoch_event) {
        expect_epoch_event = false;
        if (!(op == OP_EVENT && status == EV_EPOCH && (f[2] & 0xFFFF) == epoch))
            fail("first frame after a host restart is not the EPOCH event (%08x %08x)", head, f[2]);
    }
    (void)first;
    frames_since_epoch++;
    if (op == OP_EVENT) {
        if (status == EV_EPOCH) {
            events_epoch++;
            frames_since_epoch = 0;
        } else if (status == EV_RETRAIN) {
            events_retrain++;
        } else if (status == EV_STORAGE_RESET) {
            events_storage++;
            storage_position = frames_since_epoch;
            if (f[2] != 0) fail("STORAGE_RESET event with info %08x", f[2]);
        } else {
            fail("unknown event %d", status);
        }
        return;
    }
    if (op == OP_REG_RESP) {
        auto it = pending_reg.find(tag);
        if (it == pending_reg.end()) { fail("register response for tag %d not outstanding", tag); return; }
        Pending &p = it->second;
        int addr = head & 0xFFFF;
        if (addr != p.addr || status != p.status) fail("register response tag %d: addr %d status %d", tag, addr, status);
        if (p.op == OP_REG_READ && p.check_data && f[2] != p.reg_expect)
            fail("register read tag %d: %08x, expected %08x", tag, f[2], p.reg_expect);
        pending_reg.erase(it);
        completed++;
        return;
    }
    auto it = pending_cmd.find(tag);
    if (it == pending_cmd.end()) { fail("completion op %d for tag %d not outstanding", op, tag); return; }
    Pending &p = it->second;
    if (op == OP_READ_DATA) {
        if (p.op != OP_READ || p.status != ST_OK) fail("READ_DATA for tag %d, expected op %d status %d", tag, p.op, p.status);
        else if (f.size() != 259) fail("READ_DATA of %zu words", f.size());
        else if (p.check_data)
            for (int i = 0; i < 256; i++)
                if (f[2 + i] != p.expect[i]) { fail("READ tag %d sector %d word %d: %08x, expected %08x", tag, p.sector, i, f[2 + i], p.expect[i]); break; }
    } else if (op == OP_COMPLETE) {
        int cmd_op = (head >> 12) & 0xF;
        int want_op = p.op == 6 ? 0 : p.op;
        if (cmd_op != want_op || status != p.status)
            fail("COMPLETE tag %d: op %d status %d, expected op %d status %d", tag, cmd_op, status, want_op, p.status);
    } else {
        fail("unexpected transaction opcode %d", op);
    }
    pending_cmd.erase(it);
    completed++;
    cmd_completed++;
}

void Host::link_frame(const std::vector<uint32_t> &f) {
    int n = f[1] & 0x7FF;
    bool nak = ((f[1] >> 30) & 3) == 1;
    granted_write = f[2] & 0xFF;
    granted_cmd = (f[2] >> 8) & 0xFF;
    granted_reg = (f[2] >> 16) & 0xFF;
    int distance = (n - acked + SEQ_MOD) % SEQ_MOD;
    if (distance > outstanding()) return;
    if (distance > 0) replay_timer = 0;
    while (!replay.empty() && ((replay.front().seq - acked - 1 + SEQ_MOD) % SEQ_MOD) < distance) {
        replay.pop_front();
        if (replay_pos > 0) replay_pos--;
    }
    acked = n;
    if (nak) { replay_pos = 0; replays++; }
}

bool Host::new_transaction(std::vector<uint32_t> &f) {
    if (traffic <= 0 || pending_cmd.size() >= 120 || pending_reg.size() >= 120) return false;
    int used = 0;
    for (auto &r : replay) used += static_cast<int>(r.words.size());
    if (used + 260 > 2048 || outstanding() >= 1000) return false;
    bool can_write = static_cast<int8_t>(granted_write - sent_write) > 0 &&
                     static_cast<int8_t>(granted_cmd - sent_cmd) > 0;
    bool can_cmd = static_cast<int8_t>(granted_cmd - sent_cmd) > 0;
    bool can_reg = static_cast<int8_t>(granted_reg - sent_reg) > 0;
    int pick = random_below(100);
    int op;
    if (reads_only) op = OP_READ;
    else if (pick < mix_write) op = OP_WRITE;
    else if (pick < mix_write + mix_read) op = OP_READ;
    else if (pick < mix_write + mix_read + mix_trim) op = OP_TRIM;
    else if (pick < mix_write + mix_read + mix_trim + mix_reg) op = chance(50) ? OP_REG_WRITE : OP_REG_READ;
    else op = 6;
    if (op == OP_WRITE && !can_write) return false;
    if ((op == OP_READ || op == OP_TRIM || op == 6) && !can_cmd) return false;
    if ((op == OP_REG_READ || op == OP_REG_WRITE) && !can_reg) return false;

    bool is_reg = op == OP_REG_READ || op == OP_REG_WRITE;
    std::map<int, Pending> &table = is_reg ? pending_reg : pending_cmd;
    int tag = -1;
    for (int i = 0; i < 128; i++) {
        int t = tag_base | ((next_tag + i) & 127);
        if (!table.count(t)) { tag = t; break; }
    }
    if (tag < 0) return false;
    next_tag = (tag + 1) & 127;

    Pending p{};
    p.op = op;
    p.sector = random_below(48);
    p.addr = random_below(72);
    p.status = ST_OK;
    p.check_data = true;
    f.clear();
    f.push_back(0);
    switch (op) {
    case OP_WRITE: {
        f.push_back((1u << 28) | (static_cast<uint32_t>(tag) << 20) | static_cast<uint32_t>(p.sector));
        Sector data(256);
        bool zero = chance(15);
        for (auto &w : data) w = zero ? 0 : random_word();
        for (auto w : data) f.push_back(w);
        p.expect = data;
        shadow[p.sector] = data;
        unknown.erase(p.sector);
        sent_write++;
        sent_cmd++;
        break;
    }
    case OP_READ:
        f.push_back((2u << 28) | (static_cast<uint32_t>(tag) << 20) | static_cast<uint32_t>(p.sector));
        if (shadow.count(p.sector)) p.expect = shadow[p.sector];
        else p.status = ST_UNWRITTEN;
        if (unknown.count(p.sector)) p.check_data = false;
        sent_cmd++;
        if (!p.check_data) {
            // The outcome after an abandoned write is unknown, so a READ of it is not sent.
            sent_cmd--;
            return false;
        }
        break;
    case OP_TRIM:
        f.push_back((3u << 28) | (static_cast<uint32_t>(tag) << 20) | static_cast<uint32_t>(p.sector));
        shadow.erase(p.sector);
        unknown.erase(p.sector);
        sent_cmd++;
        break;
    case OP_REG_READ:
        f.push_back((4u << 28) | (static_cast<uint32_t>(tag) << 20) | static_cast<uint32_t>(p.addr));
        if (p.addr >= 64) p.status = ST_BAD_REQUEST;
        else p.reg_expect = reg_shadow[p.addr];
        p.check_data = p.addr >= 64 || reg_shadow[p.addr] != 0xFFFFFFFFu;
        sent_reg++;
        break;
    case OP_REG_WRITE: {
        uint32_t value = random_word() & 0x7FFFFFFFu;
        f.push_back((5u << 28) | (static_cast<uint32_t>(tag) << 20) | static_cast<uint32_t>(p.addr));
        f.push_back(value);
        if (p.addr >= 64) p.status = ST_BAD_REQUEST;
        else reg_shadow[p.addr] = value;
        sent_reg++;
        break;
    }
    default:
        f.push_back((6u << 28) | (static_cast<uint32_t>(tag) << 20) | 5u);
        p.status = ST_BAD_REQUEST;
        sent_cmd++;
        break;
    }
    f[0] = frame_header(1, static_cast<uint32_t>(f.size() - 1), static_cast<uint32_t>(tx_seq));
    f.push_back(frame_crc(f));
    table[tag] = p;
    replay.push_back(Frame{tx_seq, f});
    replay_pos = replay.size();
    tx_seq = (tx_seq + 1) % SEQ_MOD;
    traffic--;
    return true;
}

uint32_t Host::next_tx_word() {
    if (tx_frames && !(ready() && peer_ready)) {
        tx_frames = false;
        ts_index = 0;
        current.clear();
    }
    if (!tx_frames) {
        uint32_t w;
        if (ts_index == 0) {
            ts_flags = static_cast<uint16_t>((started ? 1 : 0) | (peer_started ? 2 : 0) |
                                             (training() ? 4 : 0) | (ready() ? 8 : 0));
        }
        switch (ts_index) {
        case 0: case 1: w = TS_ONES; break;
        case 2: case 3: w = TS_ZEROS; break;
        case 4: w = TS_EDGES_A; break;
        case 5: w = TS_EDGES_B; break;
        case 6: w = field_word(epoch); break;
        default:
            w = field_word(static_cast<uint16_t>(
                (crc8_24((static_cast<uint32_t>(ts_flags & 0xFF) << 16) | epoch) << 8) | ts_flags));
            break;
        }
        if (ts_index == 7) {
            if (ts_flags & 8) ready_sent++;
            else ready_sent = 0;
            if ((ts_flags & 8) && ready() && peer_ready && ready_sent >= 4) {
                tx_frames = true;
                replay_pos = 0;
                current.clear();
            }
        }
        ts_index = (ts_index + 1) % 8;
        return w;
    }
    if (current.empty()) {
        bool link_due = nak_due || dup_due ||
                        ((last_taken() != sent_ack) && since_link >= 32) || since_link >= 4095;
        std::vector<uint32_t> f;
        if (link_due) {
            f.push_back(frame_header(2, 2, 0));
            f.push_back((nak_due ? (1u << 30) : 0u) | static_cast<uint32_t>(last_taken()));
            f.push_back(0);
            f.push_back(frame_crc(f));
            sent_ack = last_taken();
            nak_due = dup_due = false;
            since_link = 0;
        } else if (replay_pos < replay.size()) {
            f = replay[replay_pos++].words;
        } else if (rx_state == UP && new_transaction(f)) {
        } else {
            f.push_back(IDLE_WORD);
        }
        for (auto w : f) current.push_back(w);
    }
    uint32_t w = current.front();
    current.pop_front();
    return w;
}

void Host::tick() {
    since_link = std::min(since_link + 1, 8191);
    if (outstanding() != 0 && tx_frames) {
        if (++replay_timer >= 8192) { replay_timer = 0; replay_pos = 0; replays++; }
    } else {
        replay_timer = 0;
    }
    if (rx_state == UP && leaky > 0 && (rx_words & 1023) == 0) leaky--;
    if (rx_state == UP && leaky >= 8) retrain("link errors");
    if (rx_state == UP && silence) retrain(silence);
    while (word_ready()) receive(take_word());
    sent_words.push_back(next_tx_word());
}

// LANE MODEL, host to expander

struct Lanes {
    double unit = 1666.667;            // ps
    double clock_lead = 400.0;         // clock insertion minus data path, ps
    double window = 120.0;             // setup, hold and jitter, ps
    double skew[8] = {0, 2300, 900, 4100, 1500, 3300, 600, 2700};
    double drift_amplitude = 150.0;
    double drift_period = 700e6;       // ps
    bool dead[8] = {};
    int flip_lane = -1;
    int flips_left = 0;
    uint64_t flip_spacing = 0, flip_next = 0;
    uint64_t random_samples = 0;
};

Lanes lanes;

uint8_t host_bit(int lane, int64_t j) {
    if (j < 0) return 0;
    uint32_t w = host.host_word(static_cast<uint64_t>(j / 4));
    return (w >> (4 * lane + j % 4)) & 1u;
}

// SIMULATION

Vtb_link_top *dut = nullptr;
bool rx_clock_running = true;
uint64_t expander_restarts = 0;       // restart pulses of the expander's training state machine
int reset_trigger = -1;               // framer word of a READ_DATA frame at which clock_lost rises
int restart_trigger = -1;             // framer word of a READ_DATA frame at which the host restarts
bool rx_level = false, tx_level = false;
uint64_t host_edges = 0, tx_edges = 0;
uint64_t tx_bits_seen = 0;

void eval() { dut->eval(); }

int delay_step(int lane) {
    uint64_t all = dut->delay_steps;
    return static_cast<int>((all >> (7 * lane)) & 0x7F);
}

uint64_t cmd_field(uint64_t v, int lo, int width) { return (v >> lo) & ((1ull << width) - 1); }

// Receive-side core ports, sampled before each rising rx SCLK edge.
struct RxSample {
    bool stg_we, cmd_fire, slot_pop, reg_fire;
    int stg_addr;
    uint32_t stg_data;
    uint64_t cmd;
    uint64_t reg_req;
};

void rx_edge_core(const RxSample &s) {
    if (s.stg_we) core.staging[(s.stg_addr >> 8) & 15][s.stg_addr & 255] = s.stg_data;
    if (s.slot_pop) {
        if (core.free_slots.empty()) fail("slot popped from an empty list");
        else { core.free_slots.pop_front(); core.held_slots++; }
    }
    if (s.cmd_fire) {
        CoreCommand c{};
        c.op = static_cast<int>(cmd_field(s.cmd, 31, 4));
        c.tag = static_cast<int>(cmd_field(s.cmd, 23, 8));
        c.sector = static_cast<int>(cmd_field(s.cmd, 5, 18));
        c.slot = static_cast<int>(cmd_field(s.cmd, 1, 4));
        c.zero = cmd_field(s.cmd, 0, 1) != 0;
        if (c.op == OP_WRITE) {
            c.data = core.staging[c.slot];
            bool zero = true;
            for (auto w : c.data) zero = zero && w == 0;
            if (zero != c.zero) fail("WRITE tag %d zero flag %d, data says %d", c.tag, c.zero, zero);
            if (!s.slot_pop) fail("WRITE pushed without popping its slot");
            core.store[c.sector] = c.data;
        } else if (c.op == OP_TRIM) {
            core.store.erase(c.sector);
        } else if (c.op == OP_READ) {
            auto it = core.store.find(c.sector);
            if (it != core.store.end()) c.data = it->second;
        }
        auto p = host.pending_cmd.find(c.tag);
        auto old = host.abandoned_cmd.find(c.tag);
        if (p == host.pending_cmd.end() && old != host.abandoned_cmd.end()) {
            host.abandoned_cmd.erase(old);
        } else if (p == host.pending_cmd.end()) {
            fail("command op %d tag %d taken but not outstanding at the host", c.op, c.tag);
        } else {
            int want_op = p->second.op == 6 ? 0 : p->second.op;
            if (p->second.taken) fail("command tag %d taken twice", c.tag);
            p->second.taken = true;
            if (c.op != want_op) fail("command tag %d taken as op %d, sent as %d", c.tag, c.op, want_op);
            if ((c.op == OP_WRITE || c.op == OP_READ || c.op == OP_TRIM) && c.sector != p->second.sector)
                fail("command tag %d for sector %d, sent for %d", c.tag, c.sector, p->second.sector);
            if (c.op == OP_WRITE && c.data != p->second.expect) fail("WRITE tag %d staged data differs", c.tag);
        }
        c.due = core.tx_cycle + static_cast<uint64_t>(core.delay_min + random_below(core.delay_span));
        core.in_flight.push_back(c);
        core.taken_log.push_back(c);
    }
    if (s.reg_fire) {
        RegRequest r{};
        r.write = cmd_field(s.reg_req, 56, 1) != 0;
        r.tag = static_cast<int>(cmd_field(s.reg_req, 48, 8));
        r.addr = static_cast<int>(cmd_field(s.reg_req, 32, 16));
        r.data = static_cast<uint32_t>(s.reg_req);
        auto p = host.pending_reg.find(r.tag);
        auto old = host.abandoned_reg.find(r.tag);
        if (p == host.pending_reg.end() && old != host.abandoned_reg.end()) host.abandoned_reg.erase(old);
        else if (p == host.pending_reg.end()) fail("register request tag %d taken but not outstanding", r.tag);
        else {
            if (p->second.taken) fail("register request tag %d taken twice", r.tag);
            p->second.taken = true;
            if (r.write != (p->second.op == OP_REG_WRITE) || r.addr != p->second.addr)
                fail("register request tag %d differs from what was sent", r.tag);
        }
        r.due = core.tx_cycle + 10 + static_cast<uint64_t>(random_below(40));
        core.reg_pending.push_back(r);
    }
}

void rx_drive_core() {
    dut->slot_valid = !core.free_slots.empty();
    dut->slot = core.free_slots.empty() ? 0 : core.free_slots.front();
    // The command queue fills now and then for a few hundred cycles.
    if (core.cmd_stall == 0 && random_below(20000) < core.cmd_stall_rate) core.cmd_stall = 50 + random_below(400);
    if (core.cmd_stall > 0) core.cmd_stall--;
    dut->cmd_ready = core.cmd_stall == 0;
    // The register request FIFO holds four, as many as the host has credits for.
    dut->reg_req_ready = core.reg_pending.size() < 4;
}

RxSample rx_sample() {
    RxSample s{};
    s.stg_we = dut->stg_we;
    s.stg_addr = dut->stg_waddr;
    s.stg_data = dut->stg_wdata;
    s.cmd_fire = dut->cmd_valid && dut->cmd_ready;
    s.slot_pop = dut->slot_ready && dut->slot_valid;
    if (dut->slot_ready && !dut->slot_valid) fail("slot_ready without slot_valid");
    if (dut->cmd_valid && !dut->cmd_ready) fail("cmd_valid without cmd_ready");
    s.cmd = dut->cmd;
    s.reg_fire = dut->reg_req_valid && dut->reg_req_ready;
    if (dut->reg_req_valid && !dut->reg_req_ready) fail("reg_req_valid without reg_req_ready");
    s.reg_req = dut->reg_req;
    return s;
}

uint64_t completion_word(const Completion &c) {
    return (static_cast<uint64_t>(c.op) << 38) | (static_cast<uint64_t>(c.cmd_op) << 34) |
           (static_cast<uint64_t>(c.tag) << 26) | (static_cast<uint64_t>(c.status) << 22) |
           (static_cast<uint64_t>(c.info & 0xFFFFF) << 2) | static_cast<uint64_t>(c.oslot);
}

struct TxSample {
    bool cpl_pop, reg_pop, osl_free;
    int osl_slot;
    int osl_addr;
};

TxSample tx_sample() {
    TxSample s{};
    s.cpl_pop = dut->cpl_ready && dut->cpl_valid;
    s.reg_pop = dut->reg_rsp_ready && dut->reg_rsp_valid;
    s.osl_free = dut->osl_free_valid;
    s.osl_slot = dut->osl_free_slot;
    s.osl_addr = dut->osl_raddr;
    return s;
}

void tx_edge_core(const TxSample &s) {
    core.tx_cycle++;
    if (s.cpl_pop) {
        core.completions.pop_front();
        core.completions_popped++;
    }
    if (s.reg_pop) core.reg_responses.pop_front();
    if (s.osl_free) {
        if (!core.output_used[s.osl_slot]) fail("output slot %d freed twice", s.osl_slot);
        core.output_used[s.osl_slot] = false;
    }
    // The output slot answers two edges after its address, through the block RAM's output register.
    dut->osl_rdata = core.osl_read;
    core.osl_read = core.output[(s.osl_addr >> 8) & 3][s.osl_addr & 255];

    // Finish commands whose time has come; a READ with data needs a free output slot.
    for (auto it = core.in_flight.begin(); it != core.in_flight.end();) {
        if (it->due > core.tx_cycle) { ++it; continue; }
        Completion c{};
        c.tag = it->tag;
        c.cmd_op = it->op;
        c.info = 0;
        if (it->op == OP_READ && !it->data.empty()) {
            int slot = -1;
            for (int o = 0; o < 4; o++) if (!core.output_used[o]) { slot = o; break; }
            if (slot < 0) { ++it; continue; }
            core.output_used[slot] = true;
            core.output[slot] = it->data;
            c.op = OP_READ_DATA;
            c.oslot = slot;
            c.status = ST_OK;
        } else {
            c.op = OP_COMPLETE;
            if (it->op == OP_READ) c.status = ST_UNWRITTEN;
            else if (it->op == OP_WRITE || it->op == OP_TRIM) c.status = ST_OK;
            else c.status = ST_BAD_REQUEST;
            if (it->op == OP_WRITE) c.info = 0x4B2A1;
        }
        if (it->op == OP_WRITE) {
            core.free_slots.push_back(it->slot);
            core.held_slots--;
            core.credit_write++;
        }
        core.credit_cmd++;
        core.completions.push_back(c);
        it = core.in_flight.erase(it);
    }
    // The management unit answers register requests in order.
    for (auto it = core.reg_pending.begin(); it != core.reg_pending.end();) {
        if (it->due > core.tx_cycle) break;
        RegRequest r = *it;
        RegRequest response = r;
        if (r.addr < 64) {
            if (r.write) core.regs[r.addr] = r.data;
            else response.data = core.regs[r.addr];
        } else {
            response.data = 0;
        }
        core.reg_responses.push_back(response);
        core.reg_credit++;
        it = core.reg_pending.erase(it);
    }
}

void tx_drive_core() {
    dut->cpl_valid = !core.completions.empty();
    dut->cpl = core.completions.empty() ? 0 : completion_word(core.completions.front());
    dut->reg_rsp_valid = !core.reg_responses.empty();
    if (!core.reg_responses.empty()) {
        const RegRequest &r = core.reg_responses.front();
        uint64_t status = r.addr < 64 ? ST_OK : ST_BAD_REQUEST;
        dut->reg_rsp = (static_cast<uint64_t>(r.tag) << 52) | (status << 48) |
                       (static_cast<uint64_t>(r.addr & 0xFFFF) << 32) | r.data;
    } else {
        dut->reg_rsp = 0;
    }
    dut->tx_credit_write = core.credit_write;
    dut->tx_credit_cmd = core.credit_cmd;
    dut->tx_core_busy = core.busy();
    dut->reg_credit = core.reg_credit;
}

// One edge of the transmit edge clock; the expander's lanes are read after it.
void tx_edge() {
    tx_level = !tx_level;
    bool sclk_rise = tx_level && !dut->tx_clk;
    TxSample s{};
    if (sclk_rise) s = tx_sample();
    dut->tx_eclk_in = tx_level;
    eval();
    if (sclk_rise) {
        tx_edge_core(s);
        tx_drive_core();
        eval();
    }
    if (sclk_rise && reset_trigger >= 0 && dut->framer_building && dut->framer_slotted &&
        dut->framer_index == reset_trigger) {
        dut->clock_lost = 1;
        reset_trigger = -1;
    }
    if (sclk_rise && restart_trigger >= 0 && dut->framer_building && dut->framer_slotted &&
        dut->framer_index == restart_trigger) {
        host.restart_self(static_cast<uint16_t>(host.epoch + 0x101));
        restart_trigger = -1;
    }
    uint8_t bits = dut->tx_data_pad;
    tx_edges++;
    if (lanes.flips_left > 0 && lanes.flip_lane >= 8 && tx_edges >= lanes.flip_next) {
        bits ^= static_cast<uint8_t>(1u << (lanes.flip_lane - 8));
        lanes.flips_left--;
        lanes.flip_next = tx_edges + lanes.flip_spacing;
    }
    if (dut->tx_clk_pad != (tx_level ? 1 : 0) && dut->link_up) {
        static bool said = false;
        if (!said) { said = true; fail("forwarded clock is not 1010 on the bit edges"); }
    }
    host.push_bits(bits);
    tx_bits_seen++;
}

// One edge of the host clock: the host runs a word every four edges, and the expander samples its lanes.
void host_edge() {
    uint64_t k = host_edges++;
    if (k % 4 == 0) host.tick();
    if (!rx_clock_running) return;
    uint8_t pads = 0;
    double t = static_cast<double>(now_ps);
    for (int l = 0; l < 8; l++) {
        double skew = lanes.skew[l] + lanes.drift_amplitude *
                      std::sin(2 * M_PI * t / lanes.drift_period + l);
        double offset = lanes.clock_lead - 25.0 * delay_step(l) - skew;
        double position = offset / lanes.unit;
        double whole = std::floor(position);
        double fraction = (position - whole) * lanes.unit;
        int64_t j = static_cast<int64_t>(k) + static_cast<int64_t>(whole);
        uint8_t bit;
        if (fraction < lanes.window || fraction > lanes.unit - lanes.window) {
            bit = static_cast<uint8_t>(rng() & 1u);
            lanes.random_samples++;
        } else {
            bit = host_bit(l, j);
        }
        if (lanes.dead[l]) bit = 0;
        if (lanes.flips_left > 0 && lanes.flip_lane == l && k >= lanes.flip_next) {
            bit ^= 1u;
            lanes.flips_left--;
            lanes.flip_next = k + lanes.flip_spacing;
        }
        pads |= static_cast<uint8_t>(bit << l);
    }
    dut->rx_data_pad = pads;
    rx_level = (k % 2) == 0;
    bool sclk_rise = rx_level && !dut->rx_clk;
    RxSample s{};
    if (sclk_rise) {
        s = rx_sample();
        if (dut->restart_pulse) expander_restarts++;
    }
    dut->rx_clk_pad = rx_level;
    eval();
    if (sclk_rise) {
        rx_edge_core(s);
        rx_drive_core();
        eval();
    }
}

double tx_time = 0, host_time = 0;
const double tx_half = 1666.667;
const double host_half = 1666.667 * (1.0 + 60e-6);

void run_for(double microseconds) {
    double end = static_cast<double>(now_ps) + microseconds * 1e6;
    while (static_cast<double>(now_ps) < end) {
        if (tx_time <= host_time) {
            now_ps = static_cast<uint64_t>(tx_time);
            tx_edge();
            tx_time += tx_half;
        } else {
            now_ps = static_cast<uint64_t>(host_time);
            host_edge();
            host_time += host_half;
        }
    }
}

bool both_up() { return dut->link_up && host.rx_state == Host::UP && host.tx_frames; }

// RESTART COUNT
// Every restart, of either end, must be handled exactly once by each end. A retrain is none.
struct RestartCount {
    uint64_t host = ::host.restarts_handled, expander = expander_restarts;
};
int restart_events = 0;

void check_restarts(const char *name, const RestartCount &before) {
    uint64_t host_seen = host.restarts_handled - before.host;
    uint64_t expander_seen = expander_restarts - before.expander;
    restart_events++;
    note("%s: restarts handled by the host %llu, by the expander %llu", name,
         static_cast<unsigned long long>(host_seen), static_cast<unsigned long long>(expander_seen));
    if (host_seen != 1 || expander_seen != 1)
        fail("%s: the host handled %llu restarts and the expander %llu, one each expected", name,
             static_cast<unsigned long long>(host_seen), static_cast<unsigned long long>(expander_seen));
}

// Run until the condition holds or the time runs out; returns the time taken in microseconds.
template <typename Condition>
double run_until(Condition condition, double limit_us, const char *what) {
    double start = static_cast<double>(now_ps);
    while (!condition()) {
        run_for(0.5);
        if (static_cast<double>(now_ps) - start > limit_us * 1e6) {
            fail("%s not reached within %.0f us", what, limit_us);
            note("host: %zu commands and %zu register requests pending, %d frames outstanding, traffic %d, "
                 "credits %d/%d/%d granted %d/%d/%d sent; core: %zu in flight, %zu completions queued, %zu free slots",
                 host.pending_cmd.size(), host.pending_reg.size(), host.outstanding(), host.traffic,
                 host.granted_write, host.granted_cmd, host.granted_reg, host.sent_write, host.sent_cmd, host.sent_reg,
                 core.in_flight.size(), core.completions.size(), core.free_slots.size());
            uint64_t r = dut->replay_state;
            note("expander replay: tail %llu head %llu acked %llu next %llu room %llu replay_due %llu ack_stage %llu busy %llu frames %llu drain %llu src_valid %llu; host expects %d",
                 (unsigned long long)(r >> 52), (unsigned long long)((r >> 40) & 4095), (unsigned long long)((r >> 29) & 2047),
                 (unsigned long long)((r >> 18) & 2047), (unsigned long long)((r >> 17) & 1), (unsigned long long)((r >> 16) & 1),
                 (unsigned long long)((r >> 13) & 7), (unsigned long long)((r >> 12) & 1), (unsigned long long)((r >> 11) & 1),
                 (unsigned long long)((r >> 10) & 1), (unsigned long long)((r >> 9) & 1), host.rx_expected);
            return limit_us;
        }
    }
    return (static_cast<double>(now_ps) - start) / 1e6;
}

bool quiet() {
    return host.traffic == 0 && host.pending_cmd.empty() && host.pending_reg.empty() &&
           host.outstanding() == 0;
}

void check_credits(const char *when) {
    int write = static_cast<uint8_t>(host.granted_write - host.sent_write);
    int cmd = static_cast<uint8_t>(host.granted_cmd - host.sent_cmd);
    int reg = static_cast<uint8_t>(host.granted_reg - host.sent_reg);
    if (write != 16 || cmd != 32 || reg != 4)
        fail("%s: credits available %d/%d/%d, expected 16/32/4", when, write, cmd, reg);
    if (static_cast<int>(core.free_slots.size()) != 16) fail("%s: %zu free slots", when, core.free_slots.size());
}

void traffic(int count, const char *what, double limit_us) {
    host.traffic = count;
    uint64_t before = host.completed;
    run_until(quiet, limit_us, what);
    run_for(40);
    note("%s: %llu transactions completed", what, static_cast<unsigned long long>(host.completed - before));
}

void reset_dut() {
    dut->rst_async = 1;
    run_for(0.2);
    core.reset();
    rx_drive_core();
    tx_drive_core();
    dut->rst_async = 0;
}

// One retrain case: the fault is applied, held, removed, and the link must be back within 1 ms.
template <typename Apply, typename Remove>
void retrain_case(const char *name, Apply apply, Remove remove, double hold_us, int transactions) {
    uint64_t retrains_before = dut->retrain_count;
    uint64_t events_before = host.events_retrain;
    host.traffic = transactions;
    run_for(30);
    apply();
    run_for(hold_us);
    remove();
    double back = run_until([] { return both_up(); }, 1000, name);
    uint64_t host_errors = host.link_errors, expander_errors = dut->link_errors;
    int target = host.tx_seq;
    double replayed = run_until([&] { return host.outstanding() == 0 || host.acked == (target + SEQ_MOD - 1) % SEQ_MOD; },
                                1000 - back, name);
    run_until(quiet, 3000, name);
    run_for(40);
    note("%s: link back %.1f us after repair, replay done %.1f us later, retrains %llu, RETRAIN events %llu",
         name, back, replayed, static_cast<unsigned long long>(dut->retrain_count - retrains_before),
         static_cast<unsigned long long>(host.events_retrain - events_before));
    if (back + replayed > 1000) fail("%s: retrain and replay took %.1f us", name, back + replayed);
    if (host.link_errors != host_errors || dut->link_errors != expander_errors)
        fail("%s: %llu link errors at the host and %u at the expander after the link came back", name,
             static_cast<unsigned long long>(host.link_errors - host_errors), dut->link_errors - static_cast<unsigned>(expander_errors));
    if (dut->retrain_count == retrains_before) fail("%s: no retrain counted", name);
}

// The host's LINK frame as it is sent while the link is idle.
bool link_frame_uses_lane(int lane) {
    std::vector<uint32_t> f = {frame_header(2, 2, 0), static_cast<uint32_t>(host.last_taken()), 0};
    f.push_back(frame_crc(f));
    for (uint32_t w : f)
        if (((w >> (4 * lane)) & 0xFu) != 0) return true;
    return false;
}

// link_stuck_lane: a lane held low where the IDLE word has zeros, on a quiet link or under reads.
// The expander must retrain within the detection bound whenever the lane corrupts a frame, and the
// link must be back within 1 ms of the repair.
void stuck_lane_case(int lane, bool reads) {
    char name[64];
    std::snprintf(name, sizeof name, "link_stuck_lane %d %s", lane, reads ? "under reads" : "idle");
    if (reads) {
        host.reads_only = true;
        host.traffic = 400;
        run_for(30);
    } else {
        run_until(quiet, 3000, name);
        run_for(100);
    }
    uint64_t retrains_before = dut->retrain_count;
    uint64_t errors_before = dut->link_errors;
    bool visible = reads || link_frame_uses_lane(lane);
    lanes.dead[lane] = true;
    if (!visible) {
        // Every word the host sends has zeros on this lane, so nothing is lost and nothing can show it.
        run_for(300);
        lanes.dead[lane] = false;
        note("%s: the host's LINK frame has no one on lane %d, %u retrains, %u link errors in 300 us",
             name, lane, dut->retrain_count - static_cast<unsigned>(retrains_before),
             dut->link_errors - static_cast<unsigned>(errors_before));
        if (dut->retrain_count != retrains_before || dut->link_errors != errors_before)
            fail("%s: retrain or link error on a lane that carried no one", name);
        return;
    }
    double detect = run_until([&] { return dut->retrain_count != retrains_before; }, 1000, name);
    run_for(20);
    lanes.dead[lane] = false;
    double back = run_until([] { return both_up(); }, 1000, name);
    run_until(quiet, 3000, name);
    run_for(40);
    host.reads_only = false;
    note("%s: retrain %.1f us after the fault, %u link errors meanwhile, link back %.1f us after repair",
         name, detect, dut->link_errors - static_cast<unsigned>(errors_before), back);
    // 12,288 cycles of silence, the deskew pipeline and a retrain of the state machine.
    if (detect > 90) fail("%s: retrain %.1f us after the fault, beyond the 82 us bound", name, detect);
    check_credits(name);
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "--seed=", 7) == 0) rng.seed(static_cast<uint32_t>(std::atoi(argv[i] + 7)));
    dut = new Vtb_link_top;

    dut->rst_async = 1;
    dut->clock_lost = 0;
    dut->rx_clk_pad = 0;
    dut->tx_eclk_in = 0;
    core.reset();
    rx_drive_core();
    tx_drive_core();
    eval();
    run_for(0.3);
    dut->rst_async = 0;

    // TRAINING
    RestartCount power_on;
    double up = run_until([] { return both_up(); }, 400, "first link-up");
    note("link up after %.1f us; steps %d %d %d %d %d %d %d %d; epochs %04x/%04x", up,
         delay_step(0), delay_step(1), delay_step(2), delay_step(3), delay_step(4), delay_step(5),
         delay_step(6), delay_step(7), dut->local_epoch, dut->peer_epoch);
    if (dut->peer_epoch != host.epoch) fail("expander records epoch %04x, host sent %04x", dut->peer_epoch, host.epoch);
    if (host.peer_epoch != dut->local_epoch) fail("host records epoch %04x, expander sent %04x", host.peer_epoch, dut->local_epoch);
    run_for(20);
    if (host.events_epoch != 1) fail("expected one EPOCH event at the first link-up, saw %llu",
                                     static_cast<unsigned long long>(host.events_epoch));
    check_restarts("first training", power_on);
    check_credits("after training");

    // FRAMES OF EVERY TYPE
    traffic(300, "mixed traffic", 6000);
    check_credits("after mixed traffic");
    if (dut->retrain_count != 0) fail("retrain during clean traffic");

    // CRC ERRORS, one lane each way
    {
        uint64_t errors_before = dut->link_errors, host_errors = host.link_errors, naks = host.naks_sent;
        host.traffic = 200;
        run_for(30);
        lanes.flip_lane = 3; lanes.flips_left = 12; lanes.flip_spacing = 2100; lanes.flip_next = host_edges;
        run_for(60);
        lanes.flip_lane = 8 + 6; lanes.flips_left = 12; lanes.flip_spacing = 2100; lanes.flip_next = tx_edges;
        run_until(quiet, 6000, "traffic with bit flips");
        run_for(40);
        note("bit flips: expander counted %llu link errors, host %llu, host NAKs %llu",
             static_cast<unsigned long long>(dut->link_errors - errors_before),
             static_cast<unsigned long long>(host.link_errors - host_errors),
             static_cast<unsigned long long>(host.naks_sent - naks));
        if (dut->link_errors == errors_before) fail("no link error counted for flipped bits");
        if (host.link_errors == host_errors) fail("host saw no error from flipped bits");
        check_credits("after bit flips");
    }

    // link_retrain_staged_writes: acknowledged writes wait in the core across a retrain
    {
        core.delay_min = 25000;
        core.delay_span = 1000;
        host.mix_write = 100;
        host.traffic = 12;
        run_until([] { return core.in_flight.size() >= 8 && host.outstanding() == 0; }, 500, "staged writes");
        size_t staged = core.in_flight.size();
        uint64_t retrains_before = dut->retrain_count;
        lanes.dead[2] = true;
        run_for(80);
        lanes.dead[2] = false;
        core.delay_min = 20;
        core.delay_span = 300;
        host.mix_write = 40;
        run_until(quiet, 3000, "staged writes after the retrain");
        run_for(40);
        note("link_retrain_staged_writes: %zu acknowledged writes waited in the core across a retrain", staged);
        if (dut->retrain_count == retrains_before) fail("link_retrain_staged_writes: no retrain happened");
        check_credits("after the staged writes");
    }

    // A LANE DIES AND COMES BACK
    retrain_case("dead lane", [] { lanes.dead[5] = true; }, [] { lanes.dead[5] = false; }, 150, 120);
    check_credits("after the dead lane");

    // A LANE STUCK WHERE THE IDLE WORD IS ZERO
    for (int lane = 5; lane < 8; lane++) {
        stuck_lane_case(lane, false);
        stuck_lane_case(lane, true);
    }
    check_credits("after the stuck lanes");

    // LOST FORWARDED CLOCK
    retrain_case("lost clock", [] { rx_clock_running = false; dut->clock_lost = 1; },
                 [] { rx_clock_running = true; run_for(4); dut->clock_lost = 0; }, 60, 120);
    check_credits("after the lost clock");

    // TX RESET IN MID-FRAME, at several word offsets of a READ_DATA frame
    {
        const int offsets[] = {0, 1, 2, 3, 130, 256, 257, 258};
        for (int offset : offsets) {
            char name[64];
            std::snprintf(name, sizeof name, "link_tx_reset_mid_frame at word %d", offset);
            host.reads_only = false;
            host.traffic = 40;
            run_until(quiet, 3000, "writes before reads");
            host.reads_only = true;
            uint64_t events_before = host.events_retrain;
            retrain_case(name,
                         [offset] {
                             reset_trigger = offset;
                             run_until([] { return dut->clock_lost != 0; }, 500, "READ_DATA frame");
                         },
                         [] { dut->clock_lost = 0; }, 3, 60);
            host.reads_only = false;
            if (host.events_retrain != events_before + 1) fail("%s: RETRAIN events %llu", name,
                static_cast<unsigned long long>(host.events_retrain - events_before));
        }
        check_credits("after the tx resets");
    }

    // link_host_restart_busy_core: HOST RESTART UNDER TRAFFIC
    {
        // A slow core keeps commands of the old epoch in flight across the restart.
        core.delay_min = 3000;
        core.delay_span = 4000;
        host.traffic = 150;
        run_until([] { return core.in_flight.size() >= 16; }, 500, "commands in flight before the host restart");
        core.delay_min = 20;
        core.delay_span = 300;
        uint64_t epochs = host.events_epoch;
        uint64_t popped = core.completions_popped, received = host.cmd_completed;
        note("host restart with %zu commands in the core and %zu completions queued; host traffic %d, pending %zu, up %d, credits %d/%d",
             core.in_flight.size(), core.completions.size(), host.traffic, host.pending_cmd.size(), both_up(),
             host.granted_cmd, host.sent_cmd);
        RestartCount before;
        host.restart_self(0x7E11);
        double back = run_until([] { return both_up(); }, 1000, "link after host restart");
        run_until(quiet, 6000, "traffic after host restart");
        host.traffic = 100;
        run_until(quiet, 6000, "traffic in the new epoch");
        run_for(40);
        uint64_t discarded = (core.completions_popped - popped) - (host.cmd_completed - received);
        note("host restart: link back after %.1f us, EPOCH events %llu, %llu completions of the old epoch discarded",
             back, static_cast<unsigned long long>(host.events_epoch - epochs),
             static_cast<unsigned long long>(discarded));
        if (discarded == 0) fail("host restart: no completion of the old epoch was in flight");
        if (host.events_epoch != epochs + 1) fail("host restart gave %llu EPOCH events",
                                                  static_cast<unsigned long long>(host.events_epoch - epochs));
        if (dut->peer_epoch != 0x7E11) fail("expander records epoch %04x after the host restart", dut->peer_epoch);
        check_restarts("link_host_restart_busy_core", before);
        check_credits("after the host restart");
    }

    // link_host_restart_mid_frame: the host restarts while a READ_DATA frame is being framed
    {
        host.traffic = 40;
        run_until(quiet, 3000, "writes before the mid-frame restart");
        host.reads_only = true;
        host.traffic = 60;
        uint64_t epochs = host.events_epoch;
        RestartCount before;
        restart_trigger = 100;
        run_until([] { return restart_trigger < 0; }, 500, "READ_DATA frame for the restart");
        host.reads_only = false;
        run_until([] { return both_up(); }, 1000, "link after the mid-frame host restart");
        run_until(quiet, 6000, "traffic after the mid-frame host restart");
        host.traffic = 60;
        run_until(quiet, 6000, "traffic after the mid-frame host restart");
        run_for(40);
        note("link_host_restart_mid_frame: EPOCH events %llu", static_cast<unsigned long long>(host.events_epoch - epochs));
        if (host.events_epoch != epochs + 1) fail("mid-frame host restart gave no EPOCH event");
        check_restarts("link_host_restart_mid_frame", before);
        check_credits("after the mid-frame host restart");
    }

    // link_host_restart_storage_event: storage reset events queued before and during the drain of a host restart
    {
        host.traffic = 40;
        run_until(quiet, 3000, "traffic before the storage reset events");
        core.delay_min = 20000;
        core.delay_span = 6000;
        host.traffic = 60;
        run_until([] { return core.in_flight.size() >= 16; }, 500, "commands in flight before the storage reset events");
        uint64_t epochs = host.events_epoch, storage = host.events_storage;
        RestartCount before;
        host.restart_self(static_cast<uint16_t>(host.epoch + 0x0203));
        run_for(5);
        core.completions.push_back(Completion{OP_EVENT, 0, 0, EV_STORAGE_RESET, 0, 0});
        run_for(145);
        bool draining = !both_up() || !core.in_flight.empty();
        core.completions.push_back(Completion{OP_EVENT, 0, 0, EV_STORAGE_RESET, 0, 0});
        core.delay_min = 20;
        core.delay_span = 300;
        run_until([] { return both_up(); }, 1000, "link after the host restart with storage reset events");
        run_until(quiet, 6000, "traffic after the storage reset events");
        host.traffic = 60;
        run_until(quiet, 6000, "traffic after the storage reset events");
        run_for(40);
        note("link_host_restart_storage_event: EPOCH events %llu, STORAGE_RESET events %llu, frame %llu after EPOCH",
             static_cast<unsigned long long>(host.events_epoch - epochs),
             static_cast<unsigned long long>(host.events_storage - storage),
             static_cast<unsigned long long>(host.storage_position));
        if (!draining) fail("link_host_restart_storage_event: the second event did not come during the drain");
        if (host.events_epoch != epochs + 1) fail("link_host_restart_storage_event: no EPOCH event");
        if (host.events_storage != storage + 1)
            fail("link_host_restart_storage_event: %llu STORAGE_RESET events, expected one",
                 static_cast<unsigned long long>(host.events_storage - storage));
        else if (host.storage_position != 1)
            fail("link_host_restart_storage_event: STORAGE_RESET came %llu frames after EPOCH",
                 static_cast<unsigned long long>(host.storage_position));
        check_restarts("link_host_restart_storage_event", before);
        check_credits("after the storage reset events");
    }

    // HOST RESTART WITH THE SAME EPOCH
    {
        host.traffic = 100;
        run_for(80);
        uint64_t epochs = host.events_epoch;
        RestartCount before;
        host.restart_self(host.epoch);
        run_until([] { return both_up(); }, 1000, "link after a same-epoch host restart");
        run_until(quiet, 6000, "traffic after a same-epoch host restart");
        run_for(40);
        if (host.events_epoch != epochs + 1) fail("same-epoch host restart not recognized");
        check_restarts("host restart with its old epoch", before);
        check_credits("after the same-epoch host restart");
    }

    // EXPANDER RESTART UNDER TRAFFIC
    {
        host.traffic = 100;
        run_for(100);
        uint16_t old_epoch = dut->local_epoch;
        note("before the expander restart: %u link errors, %u retrains counted by the expander",
             dut->link_errors, dut->retrain_count);
        RestartCount before;
        reset_dut();
        uint64_t handled = host.restarts_handled;
        double back = run_until([handled] { return host.restarts_handled != handled && both_up(); }, 1000,
                                "link after expander restart");
        run_until(quiet, 6000, "traffic after expander restart");
        host.traffic = 100;
        run_until(quiet, 6000, "traffic after expander restart");
        run_for(40);
        note("link_expander_restart: link back after %.1f us, epoch %04x then %04x", back, old_epoch, dut->local_epoch);
        check_restarts("link_expander_restart", before);
        check_credits("after the expander restart");
    }

    note("host took %llu frames, sent %llu NAKs, replayed %llu times; expander counted %u link errors, %u retrains; %llu random samples",
         static_cast<unsigned long long>(host.data_frames_in), static_cast<unsigned long long>(host.naks_sent),
         static_cast<unsigned long long>(host.replays), dut->link_errors, dut->retrain_count,
         static_cast<unsigned long long>(lanes.random_samples));
    if (host.restarts_handled != uint64_t(restart_events) || expander_restarts != uint64_t(restart_events))
        fail("%d restarts, but the host handled %llu and the expander %llu", restart_events,
             static_cast<unsigned long long>(host.restarts_handled), static_cast<unsigned long long>(expander_restarts));
    dut->final();
    delete dut;
    if (failures != 0) {
        std::printf("test-link: FAIL (%d)\n", failures);
        return 1;
    }
    std::printf("test-link: PASS\n");
    return 0;
}
