// Core testbench: host ports driven directly, ideal SDRAM responders, reference model scoreboard.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_core_top.h"
#if __has_include("Vtb_core_top__Dpi.h")
#include "Vtb_core_top__Dpi.h"
#endif
#include "cmx_model.h"
#include "verilated.h"

static std::mt19937 rng(12345);
static int errors = 0;

#define CHECK(cond, ...)                                  \
  do {                                                    \
    if (!(cond)) {                                        \
      std::printf("ERROR: " __VA_ARGS__);                 \
      std::printf("\n");                                  \
      if (++errors > 20) std::exit(1);                    \
    }                                                     \
  } while (0)

static unsigned uniform(unsigned n) { return std::uniform_int_distribution<unsigned>(0, n - 1)(rng); }

// Stalls of the host, the channels and tx, off while a case sweeps one meeting cycle by cycle.
static bool steady = false;
static bool stall(unsigned one_in) { return !steady && uniform(one_in) == 0; }

// ENGINE STAND-INS
static uint8_t compress_sector[1024];
static std::vector<uint8_t> compress_record;
static uint8_t decompress_record[1040];
static uint8_t decompress_sector[1024];

void tb_compress_put(int index, unsigned int word) { std::memcpy(compress_sector + 4 * index, &word, 4); }

int tb_compress_run() {
  compress_record = cmx::compress(compress_sector);
  compress_record.resize((compress_record.size() + 3) & ~size_t(3));
  return int(compress_record.size() / 4);
}

unsigned int tb_compress_get(int index) {
  uint32_t word = 0;
  if (size_t(4 * index) < compress_record.size()) std::memcpy(&word, compress_record.data() + 4 * index, 4);
  return word;
}

void tb_decompress_put(int index, unsigned int word) {
  if (index < 260) std::memcpy(decompress_record + 4 * index, &word, 4);
}

int tb_decompress_run(int words) {
  uint32_t header;
  std::memcpy(&header, decompress_record + 4, 4);
  size_t length = 4 * (3 + (header & 0xff) + ((header >> 8) & 0xff) + ((header >> 16) & 0xff) + (header >> 24));
  if (length > size_t(4 * words)) length = size_t(4 * words);
  std::memset(decompress_sector, 0, sizeof decompress_sector);
  return int(cmx::decompress(decompress_record, length, decompress_sector));
}

unsigned int tb_decompress_get(int index) {
  uint32_t word;
  std::memcpy(&word, decompress_sector + 4 * index, 4);
  return word;
}

// SECTOR KINDS
typedef std::vector<uint32_t> Sector;

static Sector make_sector(int kind, unsigned seed) {
  std::mt19937 gen(seed);
  std::vector<uint8_t> bytes(1024, 0);
  const char* words[] = {"the ", "map ", "sector ", "granule ", "record ", "stream ", "and ", "of ", "cache "};
  switch (kind) {
    case 0: break;                                                    // zero
    case 1: for (auto& b : bytes) b = uint8_t(gen()); break;          // random
    case 2: {                                                         // text
      size_t n = 0;
      while (n < 1024) {
        const char* w = words[gen() % 9];
        for (size_t i = 0; w[i] && n < 1024; i++) bytes[n++] = uint8_t(w[i]);
      }
      break;
    }
    case 3:                                                           // table of small records
      for (size_t i = 0; i < 1024; i += 8) {
        uint32_t key = uint32_t(i / 8) + seed, value = gen() % 1000;
        std::memcpy(&bytes[i], &key, 4);
        std::memcpy(&bytes[i + 4], &value, 4);
      }
      break;
    default: {                                                        // four granules
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 256; i++) bytes[256 * s + i] = i < 100 ? uint8_t(gen()) : uint8_t(i & 3);
      break;
    }
  }
  Sector sector(256);
  std::memcpy(sector.data(), bytes.data(), 1024);
  return sector;
}

static bool sector_zero(const Sector& s) {
  for (uint32_t w : s) if (w) return false;
  return true;
}

static unsigned granules_of(const Sector& s) {
  if (sector_zero(s)) return 0;
  return cmx::granules_for(cmx::compress(reinterpret_cast<const uint8_t*>(s.data())).size());
}

// The stand-in engines talk to the testbench through DPI, the real ones do not.
#if __has_include("Vtb_core_top__Dpi.h")
static const bool stand_in_engines = true;
#else
static const bool stand_in_engines = false;
#endif

// SIMULATION STATE
static Vtb_core_top* top;
static uint64_t now_ps = 0;
static uint64_t core_cycles = 0;

struct Clock {
  uint64_t half;
  uint64_t next;
  bool level;
};

// core 90 MHz, mem 133.33 MHz, rx 150 MHz, tx 150 MHz drifting slightly
static Clock clocks[4] = {{5556, 5556, false}, {3750, 3750, false}, {3333, 3333, false}, {3337, 3337, false}};

// HOST COMMANDS
enum { OP_WRITE = 1, OP_READ = 2, OP_TRIM = 3 };
enum { ST_OK = 0, ST_NOT_READY = 1, ST_RESET = 2, ST_NO_SPACE = 3, ST_CRC_ERROR = 4, ST_BAD_REQUEST = 5, ST_UNWRITTEN = 6 };

struct Command {
  int op;
  int sector;
  Sector data;
  // filled at issue
  int tag = -1;
  bool expect_data = false;       // read of a written sector
  Sector expect;
  bool reset_allowed = false;     // issued before a storage reset
  bool no_space_allowed = false;
  bool not_ready_allowed = false;
  bool crc_expected = false;
  bool crc_allowed = false;
  bool expect_given = false;      // READ expectation set by the case, not from the shadow
  int label = 0;                  // nonzero: status and completion order logged for the case
  std::vector<std::pair<unsigned, uint32_t>> fetch;   // granules that must be read before it finishes
  uint64_t pushed_ps = 0;
  bool had_previous = false;
  Sector previous;
};

struct Finish {
  int status;
  unsigned order;
  uint64_t pushed_ps;
};
static std::map<int, Finish> finished;              // by label

static std::deque<Command> host_queue;
static std::map<int, Command> outstanding;          // by tag
static std::map<int, Sector> shadow;                // written sectors
static std::vector<int> free_tags;
static std::map<int, std::deque<int>> update_order;   // tags of WRITE and TRIM per sector, in sending order
static unsigned cmds_sent = 0, writes_sent = 0;
static unsigned completed = 0;
static std::map<int, int> status_count;
static std::vector<double> latencies_us;
static int last_no_space_info = -1;
static int events_seen = 0;

// rx side
static int rx_state = 0;   // 0 idle, 1 waiting slot, 2 writing, 3 pushing
static Command rx_cmd;
static int rx_slot = 0, rx_word = 0;
static bool rx_pause = false;
static bool ignore_credits = false;   // fill the queue as fast as it takes commands
static bool rx_hold = false;          // a command ready to push is kept off the queue
static uint64_t rx_cycles = 0, rx_rise_ps = 0;
static unsigned reset_rx_edge = 0;           // rx edges since the storage reset rose
static unsigned reset_offers[3] = {0, 0, 0};  // commands offered at the first, second and later rx edges of a reset

// tx side
static int tx_state = 0;   // 0 taking completions, 1 reading a slot, 2 releasing
static int tx_slot = 0, tx_word = 0;
static Command tx_cmd;
static uint64_t tx_cpl_ps = 0;
static bool tx_stall = false;   // tx takes no completion
static Sector tx_data(256);
// The output slot answers two tx edges after its address, through the block RAM's output register.
static bool tx_raddr_hist[3] = {false, false, false};
static int tx_raddr_word[3] = {0, 0, 0};

// memory channels
struct Request {
  bool write;
  uint32_t addr;
  int len;
  int id;
  uint64_t ready;
};

struct Channel {
  std::vector<uint32_t> words = std::vector<uint32_t>(1u << 24, 0);
  std::deque<Request> queue;
  bool active = false;
  int word = 0;
  uint64_t cycle = 0, start_after = 0;
  bool wreq_hist[2] = {false, false};
  uint32_t waddr_hist[2] = {0, 0};
};
static Channel channels[2];

static cmx::AllocationChecker allocation_checker;
static unsigned stack_spills = 0, stack_fills = 0;
static int slow_channel = -1;   // a channel whose requests start 3,000 cycles late
static std::map<std::pair<unsigned, uint32_t>, uint64_t> read_served_ps;   // last word of each read request
// One read of this granule gets word 5 damaged on its way out, the stored word is kept.
static bool fetch_fault_armed = false;
static std::pair<unsigned, uint32_t> fetch_fault;
static uint64_t allocations = 0;

static void issue(Command c) { host_queue.push_back(c); }

static int case_errors = 0;
static uint64_t last_completion_ps = 0;

static void case_done(const char* name) {
  std::printf("case %-28s %s\n", name, errors == case_errors ? "ok" : "FAILED");
  case_errors = errors;
}

// One READ followed from its entry into the table to its start: the rotation picks of
// other entries while it is not waiting for a fill, and the READ pick that comes first
// after its fill is released.
static int watch_label = -1;
static int watch_tag = -1;
static bool watch_pushed = false, watch_arrived = false, watch_joined = false, watch_released = false, watch_started = false;
static int watch_entry = -1;
static unsigned watch_passed = 0, watch_passed_waiting = 0;
static int pick_after_release = -1;
static std::map<int, int> entry_of_label;   // table entry taken by each labelled command
static bool pick_after_release_priority = false;

// RX DOMAIN
// No command may be taken at any rx edge of a storage reset, because the reset logic
// closes the queue toward rx before it asserts the reset.
static void rx_sample() {
  if (top->rst) {
    reset_rx_edge++;
    if (top->cmd_valid) reset_offers[std::min(reset_rx_edge, 3u) - 1]++;
    CHECK(!(top->cmd_valid && top->cmd_ready), "command tag %d taken at rx edge %u of a storage reset", rx_cmd.tag,
          reset_rx_edge);
  } else {
    reset_rx_edge = 0;
  }
  if (rx_state == 1 && top->slot_ready && top->slot_valid) {
    rx_slot = top->slot;
    rx_word = 0;
    rx_state = 2;
  } else if (rx_state == 3 && top->cmd_valid && top->cmd_ready) {
    rx_cmd.pushed_ps = now_ps;
    if (rx_cmd.label != 0 && rx_cmd.label == watch_label) {
      watch_pushed = true;
      watch_tag = rx_cmd.tag;
    }
    outstanding[rx_cmd.tag] = rx_cmd;
    if (rx_cmd.op != OP_READ) update_order[rx_cmd.sector].push_back(rx_cmd.tag);
    cmds_sent++;
    if (rx_cmd.op == OP_WRITE) writes_sent++;
    rx_state = 0;
  }
}

static void rx_drive() {
  top->slot_ready = 0;
  top->cmd_valid = 0;
  top->stg_we = 0;
  if (rx_state == 0 && !host_queue.empty() && !rx_pause && !free_tags.empty()) {
    // The core counts credits released from zero; the link adds the pools.
    unsigned cmd_credit = uint8_t(32 + top->tx_credit_cmd - cmds_sent);
    unsigned write_credit = uint8_t(16 + top->tx_credit_write - writes_sent);
    Command& next = host_queue.front();
    if ((cmd_credit > 0 || ignore_credits) && (next.op != OP_WRITE || write_credit > 0) && !stall(4)) {
      rx_cmd = next;
      host_queue.pop_front();
      rx_cmd.tag = free_tags.back();
      free_tags.pop_back();
      auto it = shadow.find(rx_cmd.sector);
      rx_cmd.had_previous = it != shadow.end();
      if (rx_cmd.had_previous) rx_cmd.previous = it->second;
      if (rx_cmd.op == OP_WRITE) {
        shadow[rx_cmd.sector] = rx_cmd.data;
      } else if (rx_cmd.op == OP_TRIM) {
        shadow.erase(rx_cmd.sector);
      } else if (rx_cmd.op == OP_READ && !rx_cmd.expect_given) {
        rx_cmd.expect_data = rx_cmd.had_previous;
        if (rx_cmd.had_previous) rx_cmd.expect = rx_cmd.previous;
      }
      rx_state = rx_cmd.op == OP_WRITE ? 1 : 3;
    }
  }
  if (rx_state == 1) top->slot_ready = 1;
  if (rx_state == 2) {
    top->stg_we = 1;
    top->stg_waddr = (rx_slot << 8) | rx_word;
    top->stg_wdata = rx_cmd.data[rx_word];
    if (++rx_word == 256) rx_state = 3;
  } else if (rx_state == 3) {
    top->cmd_valid = !rx_hold;
    top->cmd_op = rx_cmd.op;
    top->cmd_tag = rx_cmd.tag;
    top->cmd_sector = rx_cmd.sector;
    top->cmd_slot = rx_cmd.op == OP_WRITE ? rx_slot : 0;
    top->cmd_zero = rx_cmd.op == OP_WRITE && sector_zero(rx_cmd.data);
  }
}

// TX DOMAIN
static void finish_command(const Command& c, int status, uint32_t info, bool data) {
  status_count[status]++;
  completed++;
  last_completion_ps = now_ps;
  if (c.label) finished[c.label] = Finish{status, completed, c.pushed_ps};
  for (auto& g : c.fetch) {
    auto served = read_served_ps.find(g);
    CHECK(served != read_served_ps.end() && served->second > c.pushed_ps,
          "read tag %d finished before its granule at channel %u address %x was read", c.tag, g.first, g.second);
  }
  if (c.op != OP_READ) {
    std::deque<int>& order = update_order[c.sector];
    CHECK(!order.empty() && order.front() == c.tag, "sector %d: update tag %d completes out of order", c.sector, c.tag);
    if (!order.empty() && order.front() == c.tag) order.pop_front();
  }
  bool special = (status == ST_RESET && c.reset_allowed) || (status == ST_NOT_READY && c.not_ready_allowed) ||
                 (status == ST_NO_SPACE && c.no_space_allowed) || (status == ST_CRC_ERROR && c.crc_allowed);
  if (status == ST_NO_SPACE) last_no_space_info = int(info);
  if (special) {
    // The sector is unchanged, so the shadow goes back when nothing else touched it since.
    if (status == ST_NO_SPACE && c.op == OP_WRITE) {
      if (c.had_previous) shadow[c.sector] = c.previous;
      else shadow.erase(c.sector);
    }
  } else if (c.crc_expected) {
    CHECK(status == ST_CRC_ERROR && !data, "read tag %d of a corrupted record: status %d data %d", c.tag, status, data);
  } else if (c.op == OP_READ) {
    if (c.expect_data) {
      CHECK(status == ST_OK && data, "read tag %d sector %d: status %d data %d, expected data", c.tag, c.sector, status, data);
      if (data) CHECK(tx_data == c.expect, "read tag %d sector %d returned wrong data", c.tag, c.sector);
    } else {
      CHECK(status == ST_UNWRITTEN && !data, "read tag %d sector %d: status %d, expected unwritten", c.tag, c.sector, status);
    }
    if (data) latencies_us.push_back(double(tx_cpl_ps - c.pushed_ps) / 1e6);
  } else {
    CHECK(status == ST_OK && !data, "op %d tag %d sector %d: status %d", c.op, c.tag, c.sector, status);
  }
  free_tags.push_back(c.tag);
}

static void tx_sample() {
  if (tx_state == 0 && top->cpl_valid && top->cpl_ready) {
    int op = top->cpl_op;
    if (op == 11) {
      events_seen++;
      CHECK(top->cpl_status == 1, "event %d is not a storage reset", top->cpl_status);
      return;
    }
    int tag = top->cpl_tag;
    auto it = outstanding.find(tag);
    CHECK(it != outstanding.end(), "completion for tag %d that is not outstanding", tag);
    if (it == outstanding.end()) return;
    tx_cmd = it->second;
    outstanding.erase(it);
    CHECK(int(top->cpl_cmd_op) == tx_cmd.op, "tag %d completes opcode %d, sent %d", tag, top->cpl_cmd_op, tx_cmd.op);
    if (op == 9) {
      CHECK(top->cpl_status == ST_OK, "tag %d: READ_DATA with status %d", tag, top->cpl_status);
      tx_cpl_ps = now_ps;
      tx_state = 1;
      tx_slot = top->cpl_oslot;
      tx_word = 0;
    } else {
      CHECK(op == 8, "completion opcode %d", op);
      finish_command(tx_cmd, top->cpl_status, top->cpl_info, false);
    }
  } else if (tx_state == 1) {
    if (tx_raddr_hist[2]) {
      tx_data[tx_raddr_word[2]] = top->osl_rdata;
      if (tx_raddr_word[2] == 255) tx_state = 2;
    }
  }
}

static void tx_drive() {
  tx_raddr_hist[2] = tx_raddr_hist[1];
  tx_raddr_word[2] = tx_raddr_word[1];
  tx_raddr_hist[1] = tx_raddr_hist[0];
  tx_raddr_word[1] = tx_raddr_word[0];
  tx_raddr_hist[0] = false;
  top->osl_free_valid = 0;
  top->cpl_ready = tx_state == 0 && !stall(5) && !tx_stall;
  if (tx_state == 1 && tx_word < 256) {
    top->osl_raddr = (tx_slot << 8) | tx_word;
    tx_raddr_hist[0] = true;
    tx_raddr_word[0] = tx_word++;
  } else if (tx_state == 2) {
    top->osl_free_valid = 1;
    top->osl_free_slot = tx_slot;
    finish_command(tx_cmd, ST_OK, 0, true);
    tx_state = 0;
  }
}

// MEM DOMAIN
#define PIN(c, name) (*((c) ? &top->sdb_##name : &top->sda_##name))

static void mem_sample(int c) {
  Channel& ch = channels[c];
  if (ch.wreq_hist[1]) ch.words[ch.waddr_hist[1]] = PIN(c, wdata);
  if (PIN(c, req_valid) && PIN(c, req_ready)) {
    Request r{bool(PIN(c, req_write)), PIN(c, req_addr), int(PIN(c, req_len)), int(PIN(c, req_id)),
              ch.cycle + (c == slow_channel ? 3000 : 3 + (steady ? 0 : uniform(12)))};
    CHECK(r.len >= 1 && r.len <= 32 && (r.addr & 31) + r.len <= 32, "channel %d request addr %x len %d", c, r.addr, r.len);
    uint32_t g = ((r.addr >> 11) << 6) | (((r.addr >> 5) & 15) << 2) | ((r.addr >> 9) & 3);
    if (g >= 32768 && g < 49152) (r.write ? stack_spills : stack_fills)++;
    ch.queue.push_back(r);
  }
}

static void mem_drive(int c) {
  Channel& ch = channels[c];
  // A mem reset drops every request the controller holds.
  if (top->rst_mem) {
    ch.queue.clear();
    ch.active = false;
    ch.cycle = 0;
    ch.wreq_hist[0] = false;
  }
  ch.cycle++;
  ch.wreq_hist[1] = ch.wreq_hist[0];
  ch.waddr_hist[1] = ch.waddr_hist[0];
  ch.wreq_hist[0] = false;
  PIN(c, init_done) = ch.cycle > 50;
  PIN(c, wdata_req) = 0;
  PIN(c, rdata_valid) = 0;
  PIN(c, req_ready) = ch.queue.size() < 4 && !stall(4);
  if (!ch.active && !ch.queue.empty() && ch.queue.front().ready <= ch.cycle && ch.start_after <= ch.cycle) {
    ch.active = true;
    ch.word = 0;
  }
  if (ch.active && !stall(64)) {
    Request& r = ch.queue.front();
    if (r.write) {
      PIN(c, wdata_req) = 1;
      PIN(c, wdata_id) = r.id;
      PIN(c, wdata_word) = ch.word;
      PIN(c, wdata_last) = ch.word == r.len - 1;
      ch.wreq_hist[0] = true;
      ch.waddr_hist[0] = r.addr + ch.word;
    } else {
      PIN(c, rdata_valid) = 1;
      PIN(c, rdata_id) = r.id;
      PIN(c, rdata_word) = ch.word;
      PIN(c, rdata_last) = ch.word == r.len - 1;
      PIN(c, rdata) = ch.words[r.addr + ch.word];
      if (fetch_fault_armed && fetch_fault == std::make_pair(unsigned(c), r.addr) && ch.word == 5) {
        PIN(c, rdata) ^= 0x10;
        fetch_fault_armed = false;
      }
    }
    if (++ch.word == r.len) {
      if (!r.write) read_served_ps[{unsigned(c), r.addr}] = now_ps;
      ch.active = false;
      ch.start_after = ch.cycle + 3;
      ch.queue.pop_front();
    }
  }
}

// CORE DOMAIN monitors
static unsigned stat_crc_errors = 0, stat_commands = 0;

static unsigned peak_stack_fill = 0, spills_from_free = 0;

// Finishes of the map write and the two decoders, logged while a case times them.
struct FinishEvent {
  uint64_t cycle;
  int source;
  bool error;
};
static bool log_finishes = false;
static std::vector<FinishEvent> finish_log;

// Core cycles in which a job waited with 15 requests outstanding, by channel and job kind.
static uint64_t room_waits_full[2][8] = {};
static unsigned peak_inflight[2] = {0, 0};

// Where a command is in the intake, for the storage reset sweep, and the entries into
// the table with the next command already at the queue head.
static uint64_t enter_cycle = 0;
static unsigned queued_at_entry = 0;

// Map fills of missed lookups, and the READ pick's bound of ENTRIES - 1 picks.
static uint64_t misses_issued = 0, misses_joined = 0, misses_released = 0;
static bool fill_twice_seen = false, read_bound_broken = false;
static unsigned read_passed_peak = 0, read_ready_peak = 0;

// The commit pick's bound of ENTRIES - 1 picks, and at most one READ pick before each
// commit pick while a commit is ready.
static bool commit_bound_broken = false, commit_reads_broken = false, start_on_full_list = false;
static unsigned commit_passed_peak = 0, commit_reads_peak = 0;

static void core_sample() {
  if (top->mon_stack_full) peak_stack_fill = 64;
  if (top->mon_intake & 4) enter_cycle = core_cycles;
  if ((top->mon_intake & 4) && top->mon_queue) queued_at_entry++;

  unsigned inflight[2] = {top->mon_inflight_a, top->mon_inflight_b};
  for (int c = 0; c < 2; c++) {
    peak_inflight[c] = std::max(peak_inflight[c], inflight[c]);
    if ((top->mon_room_wait >> c & 1) && inflight[c] == 15) room_waits_full[c][top->mon_room_wait_kind]++;
  }

  unsigned finish = top->mon_finish, error = top->mon_finish_error;
  if (log_finishes)
    for (int f = 1; f < 4; f++)
      if (finish >> f & 1) finish_log.push_back(FinishEvent{core_cycles, f, bool(error >> f & 1)});
  spills_from_free += top->mon_spill_from_free;
  misses_issued += top->mon_miss_issue;
  misses_joined += top->mon_miss_join;
  misses_released += top->mon_miss_release;
  read_passed_peak = std::max(read_passed_peak, unsigned(top->mon_read_passed));
  read_ready_peak = std::max(read_ready_peak, unsigned(top->mon_read_ready));
  if (top->mon_fill_twice && !fill_twice_seen) {
    fill_twice_seen = true;
    CHECK(false, "two map fills of one sector are out at once");
  }
  if (top->mon_read_passed > 31 && !read_bound_broken) {
    read_bound_broken = true;
    CHECK(false, "a ready READ was passed by %u READ picks", unsigned(top->mon_read_passed));
  }
  commit_passed_peak = std::max(commit_passed_peak, unsigned(top->mon_commit_passed));
  commit_reads_peak = std::max(commit_reads_peak, unsigned(top->mon_commit_reads));
  if (top->mon_commit_passed > 31 && !commit_bound_broken) {
    commit_bound_broken = true;
    CHECK(false, "a ready commit was passed by %u commit picks", unsigned(top->mon_commit_passed));
  }
  if (top->mon_commit_reads > 32 && !commit_reads_broken) {
    commit_reads_broken = true;
    CHECK(false, "%u READ picks were taken while a commit was ready", unsigned(top->mon_commit_reads));
  }
  if ((top->mon_read_taken || top->mon_commit_taken) && top->mon_misses_out == 4 && !start_on_full_list) {
    start_on_full_list = true;
    CHECK(false, "a %s was started with every fill slot in use", top->mon_read_taken ? "READ" : "commit");
  }

  // WATCHED READ
  if (top->mon_intake & 4) {
    auto it = outstanding.find(top->mon_enter_tag);
    if (it != outstanding.end() && it->second.label) entry_of_label[it->second.label] = top->mon_enter_entry;
  }
  if (watch_pushed && !watch_arrived && (top->mon_intake & 4) && top->mon_enter_tag == watch_tag) {
    watch_arrived = true;
    watch_entry = top->mon_enter_entry;
  }
  if (watch_arrived && !watch_started) {
    int entry = top->mon_read_entry;
    if (top->mon_read_taken) {
      if (entry != watch_entry && !top->mon_read_priority) {
        if (watch_joined && !watch_released) watch_passed_waiting++;
        else watch_passed++;
      }
      if (watch_released && pick_after_release < 0) {
        pick_after_release = entry;
        pick_after_release_priority = top->mon_read_priority;
      }
      if (watch_released && entry == watch_entry) watch_started = true;
    }
    if (top->mon_miss_join && entry == watch_entry) watch_joined = true;
    if (top->mon_miss_release && watch_joined && (top->mon_release_waiters >> watch_entry & 1)) watch_released = true;
  }
  stat_crc_errors += top->stat_crc_error;
  stat_commands += top->stat_write + top->stat_read + top->stat_trim;
  if (top->rst) {
    allocation_checker = cmx::AllocationChecker();
    return;
  }
  if (top->mon_free) {
    cmx::Granule g{unsigned(top->mon_free_granule >> 19), top->mon_free_granule & 0x7ffffu};
    CHECK(allocation_checker.on_release({g}), "%s", allocation_checker.error().c_str());
  }
  if (top->mon_alloc) {
    cmx::Granule g{unsigned(top->mon_alloc_granule >> 19), top->mon_alloc_granule & 0x7ffffu};
    CHECK(allocation_checker.on_allocate({g}), "%s", allocation_checker.error().c_str());
    allocations++;
  }
}

// One step to the next clock edge.
static void step() {
  uint64_t t = UINT64_MAX;
  for (auto& c : clocks) t = std::min(t, c.next);
  now_ps = t;
  bool rise[4] = {false, false, false, false};
  for (int i = 0; i < 4; i++)
    if (clocks[i].next == t) rise[i] = !clocks[i].level;
  top->eval();
  if (rise[0]) core_sample();
  if (rise[1]) { mem_sample(0); mem_sample(1); }
  if (rise[2]) rx_sample();
  if (rise[3]) tx_sample();
  for (int i = 0; i < 4; i++) {
    if (clocks[i].next == t) {
      clocks[i].level = !clocks[i].level;
      clocks[i].next += clocks[i].half;
    }
  }
  top->clk = clocks[0].level;
  top->clk_mem = clocks[1].level;
  top->clk_rx = clocks[2].level;
  top->clk_tx = clocks[3].level;
  top->eval();
  if (rise[0]) core_cycles++;
  if (rise[1]) { mem_drive(0); mem_drive(1); }
  if (rise[2]) {
    rx_cycles++;
    rx_rise_ps = now_ps;
    rx_drive();
  }
  if (rise[3]) tx_drive();
  top->eval();
}

static void run_core_cycles(uint64_t n) {
  uint64_t end = core_cycles + n;
  while (core_cycles < end) step();
}

static bool idle() { return host_queue.empty() && outstanding.empty() && rx_state == 0 && tx_state == 0; }

static void run_until_idle(const char* phase, uint64_t limit = 2000000) {
  uint64_t end = core_cycles + limit;
  while (!idle() && core_cycles < end) step();
  CHECK(idle(), "%s: not idle after %llu core cycles, %zu outstanding, %zu queued", phase,
        (unsigned long long)limit, outstanding.size(), host_queue.size());
  run_core_cycles(200);
}

static unsigned expected_free(unsigned total) {
  unsigned used = 0;
  for (auto& kv : shadow) used += granules_of(kv.second);
  return total - used;
}

static Command cmd(int op, int sector, Sector data = Sector()) {
  Command c;
  c.op = op;
  c.sector = sector;
  c.data = data;
  return c;
}

// Channel and address of each granule of a sector's stored record, from its map entry in SDRAM.
static std::vector<std::pair<unsigned, uint32_t>> record_granules(int sector) {
  auto address = [](uint32_t g) { return ((g >> 6) << 11) | ((g & 3) << 9) | (((g >> 2) & 15) << 5); };
  uint32_t entry = address(uint32_t(sector >> 3)) + ((sector >> 1) & 3) * 8;
  const std::vector<uint32_t>& words = channels[sector & 1].words;
  auto field = [&](unsigned bit, unsigned width) {
    uint64_t pair = words[entry + bit / 32] | (uint64_t(words[entry + bit / 32 + 1]) << 32);
    return uint32_t((pair >> (bit % 32)) & ((1u << width) - 1));
  };
  std::vector<std::pair<unsigned, uint32_t>> granules;
  for (unsigned k = 0; k < field(13, 4); k++) {
    uint32_t pointer = field(32 + 20 * k, 20);
    granules.push_back({pointer >> 19, address(pointer & 0x7ffff)});
  }
  return granules;
}

static void check_credits(const char* phase) {
  run_core_cycles(100);
  CHECK(uint8_t(32 + top->tx_credit_cmd) == uint8_t(32 + cmds_sent), "%s: command credits %u, expected %u", phase,
        top->tx_credit_cmd, uint8_t(32 + cmds_sent));
  CHECK(uint8_t(16 + top->tx_credit_write) == uint8_t(16 + writes_sent), "%s: write credits %u, expected %u", phase,
        top->tx_credit_write, uint8_t(16 + writes_sent));
}

// MAP REWRITE WAIT
static void wait_map_written(const char* what) {
  const uint64_t limit = core_cycles + 2000000;
  while (top->rx_core_reset && core_cycles < limit) step();
  CHECK(!top->rx_core_reset, "%s: map not written within 2000000 core cycles", what);
}

// STORAGE RESET SEQUENCE
// As the reset logic runs it: the queue is closed toward rx, the reset rises in the
// cycle after rx's acknowledgement has arrived and the hold is dropped in the cycle
// after the reset ends. The acknowledgement of an earlier hold must have fallen first.
static void wait_hold_seen(bool level) {
  const uint64_t limit = core_cycles + 1000;
  while (bool(top->queue_hold_seen) != level && core_cycles < limit) step();
  CHECK(bool(top->queue_hold_seen) == level, "queue hold acknowledgement not %d after 1000 core cycles", level);
}

static void hold_queue() {
  wait_hold_seen(false);
  top->queue_hold = 1;
  wait_hold_seen(true);
  run_core_cycles(1);
}

static void release_queue() {
  run_core_cycles(1);
  top->queue_hold = 0;
}

// The intake sweep raises the hold with the reset, without waiting for rx, so that the
// reset can meet a command that is still in the crossing. The reset logic never does
// that, and the sweep pushes nothing near the reset.
static void storage_reset(uint64_t cycles, bool mem = false, bool wait_for_rx = true) {
  for (auto& kv : outstanding) kv.second.reset_allowed = true;
  if (rx_state != 0) rx_cmd.reset_allowed = rx_cmd.not_ready_allowed = true;
  if (tx_state != 0) tx_cmd.reset_allowed = true;
  rx_pause = true;
  if (wait_for_rx) hold_queue();
  else top->queue_hold = 1;
  for (auto& kv : outstanding) kv.second.reset_allowed = true;
  if (rx_state != 0) rx_cmd.reset_allowed = rx_cmd.not_ready_allowed = true;
  top->rst = 1;
  top->rst_mem = mem;
  run_core_cycles(cycles);
  top->rst = 0;
  top->rst_mem = 0;
  release_queue();
  shadow.clear();
  run_core_cycles(10);
  wait_map_written("storage reset");
  rx_pause = false;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  const unsigned total_granules = 8 * 128;
  const int map_sectors = 4096;
  top = new Vtb_core_top;
  for (int t = 0; t < 256; t++) free_tags.push_back(255 - t);

  // POWER-ON
  // The queue hold is high through the all reset and falls in the cycle after it.
  top->rst = top->rst_all = top->rst_rx_all = top->rst_tx_all = top->rst_mem = top->rst_mem_all = 1;
  top->queue_hold = 1;
  for (int i = 0; i < 200; i++) step();
  top->rst_all = top->rst_rx_all = top->rst_tx_all = top->rst_mem_all = 0;
  top->rst_mem = top->rst = 0;
  release_queue();
  // Reads sent while the map is initialized complete without data.
  for (int i = 0; i < 4; i++) {
    Command c = cmd(OP_READ, i);
    c.not_ready_allowed = c.reset_allowed = true;
    issue(c);
  }
  uint64_t init_start = core_cycles;
  while (top->rx_core_reset && core_cycles < 100000) step();
  std::printf("map initialization of %d sectors: %llu core cycles\n", map_sectors,
              (unsigned long long)(core_cycles - init_start));
  run_until_idle("power-on");
  CHECK(events_seen == 0, "power-on: %d storage reset events", events_seen);
  CHECK(top->stat_free_granules == total_granules, "free granules %u after initialization", top->stat_free_granules);
  case_done("map_init_not_ready");

  // EVERY KIND OF SECTOR
  for (int kind = 0; kind < 5; kind++) issue(cmd(OP_WRITE, 10 + kind, make_sector(kind, 100 + kind)));
  for (int kind = 0; kind < 5; kind++) issue(cmd(OP_READ, 10 + kind));
  issue(cmd(OP_READ, 30));
  issue(cmd(OP_TRIM, 11));
  issue(cmd(OP_TRIM, 31));
  issue(cmd(OP_READ, 11));
  issue(cmd(OP_READ, 31));
  run_until_idle("sector kinds");
  CHECK(top->stat_free_granules == expected_free(total_granules), "free granules %u, expected %u",
        top->stat_free_granules, expected_free(total_granules));
  case_done("sector_kinds");

  // IDLE READ LATENCY on a map-cache hit
  for (int kind = 1; kind < 5; kind++) {
    issue(cmd(OP_WRITE, 40 + kind, make_sector(kind, 200 + kind)));
    run_until_idle("latency write");
    issue(cmd(OP_READ, 40 + kind));
    run_until_idle("latency warm read");
    latencies_us.clear();
    issue(cmd(OP_READ, 40 + kind));
    run_until_idle("latency read");
    if (!latencies_us.empty())
      std::printf("idle read on a hit, kind %d (%u granules): %.2f us, %.0f core cycles, command pushed to completion at tx\n",
                  kind, granules_of(make_sector(kind, 200 + kind)), latencies_us[0], latencies_us[0] * 90.0);
    CHECK(!latencies_us.empty() && latencies_us[0] * 90.0 <= 540.0, "idle read latency above 540 core cycles");
  }
  case_done("idle_read_latency");

  // WRITE AND READ OF ONE SECTOR ADJACENT IN THE QUEUE
  // The READ is pushed one rx cycle after the WRITE, or held for 1 to 11 more, on a sector
  // that holds older data and on an unwritten one, each round on a fresh sector. The READ
  // must return the WRITE's data, which it does only if the intake compares its sector
  // with the table after the WRITE has entered it. In some rounds the READ must already
  // be at the queue head when the WRITE enters. A READ of another sector passes through
  // the table before each pair, so that the entry the WRITE takes last held another sector.
  {
    steady = true;
    unsigned queued_before = queued_at_entry, rounds = 0;
    for (int older = 1; older >= 0; older--) {
      for (int gap = 0; gap < 12; gap++) {
        int sector = 960 + int(rounds);
        if (older) {
          issue(cmd(OP_WRITE, sector, make_sector(3, 16000 + rounds)));
          run_until_idle("adjacent pair, older data");
        }
        issue(cmd(OP_READ, sector + 40));
        run_until_idle("adjacent pair, other sector");
        issue(cmd(OP_WRITE, sector, make_sector(2, 16100 + rounds)));
        if (gap == 0) {
          issue(cmd(OP_READ, sector));
        } else {
          unsigned sent = cmds_sent;
          while (cmds_sent == sent && !idle()) step();
          rx_pause = true;
          uint64_t from = rx_cycles;
          while (rx_cycles < from + uint64_t(gap)) step();
          rx_pause = false;
          issue(cmd(OP_READ, sector));
        }
        run_until_idle("adjacent pair", 100000);
        rounds++;
      }
    }
    std::printf("adjacent WRITE and READ: %u rounds, READ at the queue head as the WRITE entered in %u\n", rounds,
                queued_at_entry - queued_before);
    CHECK(queued_at_entry > queued_before, "adjacent WRITE and READ: the READ was never queued as the WRITE entered");
    steady = false;
    case_done("adjacent_write_read");
  }

  // SAME-SECTOR INTERLEAVINGS
  for (int round = 0; round < 4; round++) {
    int base = 100 + 10 * round;
    Sector a = make_sector(1 + round % 4, 300 + round), b = make_sector(2, 400 + round), z = make_sector(0, 0);
    issue(cmd(OP_WRITE, base, a)); issue(cmd(OP_WRITE, base, b)); issue(cmd(OP_READ, base));           // WRITE-WRITE
    issue(cmd(OP_WRITE, base + 1, a)); issue(cmd(OP_TRIM, base + 1)); issue(cmd(OP_READ, base + 1));   // WRITE-TRIM
    issue(cmd(OP_WRITE, base + 2, a)); issue(cmd(OP_TRIM, base + 2)); issue(cmd(OP_READ, base + 2));   // TRIM-READ
    issue(cmd(OP_WRITE, base + 2, b));
    issue(cmd(OP_WRITE, base + 3, a)); issue(cmd(OP_READ, base + 3));                                   // WRITE-READ
    issue(cmd(OP_WRITE, base + 3, z)); issue(cmd(OP_READ, base + 3)); issue(cmd(OP_WRITE, base + 3, b));
    issue(cmd(OP_READ, base + 3)); issue(cmd(OP_TRIM, base + 3)); issue(cmd(OP_WRITE, base + 3, a));
    issue(cmd(OP_READ, base + 3));
    issue(cmd(OP_WRITE, base + 4, a)); issue(cmd(OP_READ, base + 4)); issue(cmd(OP_READ, base + 4));    // WRITE-READ-READ
    issue(cmd(OP_WRITE, base + 4, b)); issue(cmd(OP_READ, base + 4));                                   // READ-READ-WRITE
  }
  run_until_idle("interleavings");
  for (int round = 0; round < 4; round++)
    for (int s = 0; s < 5; s++) issue(cmd(OP_READ, 100 + 10 * round + s));
  run_until_idle("interleavings read back");
  case_done("write_trim_read_interleave");

  // BACK-TO-BACK WRITES TO ONE SECTOR
  {
    Sector last;
    uint64_t start = now_ps;
    for (int i = 0; i < 32; i++) {
      last = make_sector(1 + i % 4, 7000 + i);
      issue(cmd(OP_WRITE, 500, last));
    }
    run_until_idle("same-sector writes");
    double us = double(last_completion_ps - start) / 1e6;
    std::printf("32 writes to one sector in %.1f us, %.0f MB/s\n", us, 32 * 1024 / us);
    issue(cmd(OP_READ, 500));
    run_until_idle("same-sector read back");
    case_done("same_sector_writes");
  }

  // RANDOM TRAFFIC over few sectors, so that commands meet
  for (int i = 0; i < 600; i++) {
    int sector = 200 + int(uniform(24));
    unsigned r = uniform(10);
    if (r < 4) issue(cmd(OP_WRITE, sector, make_sector(uniform(5), 1000 + i)));
    else if (r < 8) issue(cmd(OP_READ, sector));
    else issue(cmd(OP_TRIM, sector));
  }
  run_until_idle("random traffic");
  CHECK(top->stat_free_granules == expected_free(total_granules), "free granules %u, expected %u",
        top->stat_free_granules, expected_free(total_granules));
  check_credits("random traffic");
  case_done("random_traffic");

  // ARRIVAL AS THE SECTOR'S TAIL LEAVES
  // A READ of a stored sector is followed, after a delay swept over its whole life,
  // by a READ, a WRITE and a READ of the same sector, so that in some round a later
  // command is loaded into the chain register in the cycle in which the first READ
  // is popped. The random stalls are off, so that the READ's life is the same in every
  // round and the sweep meets each cycle of it.
  {
    steady = true;
    const int sector = 700;
    issue(cmd(OP_WRITE, sector, make_sector(1, 5000)));
    run_until_idle("tail pop write");
    latencies_us.clear();
    issue(cmd(OP_READ, sector));
    run_until_idle("tail pop calibration");
    uint64_t span = latencies_us.empty() ? 500 : uint64_t(latencies_us[0] * 90.0) + 40;
    int before = errors;
    for (uint64_t delay = 0; delay < span && errors == before; delay++) {
      issue(cmd(OP_READ, sector));
      run_core_cycles(delay);
      issue(cmd(OP_READ, sector));
      issue(cmd(OP_WRITE, sector, make_sector(1 + delay % 4, 5100 + unsigned(delay))));
      issue(cmd(OP_READ, sector));
      run_until_idle("tail pop", 20000);
    }
    steady = false;
    std::printf("arrival at the tail's pop: %llu rounds\n", (unsigned long long)span);
    case_done("arrival_at_tail_pop");
    // A broken chain can leave the table stuck, and every later case would wait out its limit.
    if (errors != before) {
      std::printf("FAIL: %d errors, later cases not run\n", errors);
      return 1;
    }
  }

  // CORRUPTED RECORD
  {
    int sector = 42;  // written above, a text record of three granules
    auto granules = record_granules(sector);
    CHECK(!granules.empty(), "sector %d has no record", sector);
    unsigned ch = granules[0].first;
    uint32_t raddr = granules[0].second;
    channels[ch].words[raddr + 5] ^= 0x10;
    Command c = cmd(OP_READ, sector);
    c.crc_expected = true;
    issue(c);
    run_until_idle("corrupted record");
    CHECK(status_count[ST_CRC_ERROR] == 1 && stat_crc_errors == 1, "corrupted record: %d CRC errors",
          status_count[ST_CRC_ERROR]);
    channels[ch].words[raddr + 5] ^= 0x10;
    case_done("corrupt_record");

    // A wrong format version in word 0 is a format error from the first beat. The READ must still
    // wait for its whole record before it finishes, and the WRITE behind it before it frees.
    channels[ch].words[raddr] ^= 0x2;
    c = cmd(OP_READ, sector);
    c.crc_expected = true;
    issue(c);
    issue(cmd(OP_WRITE, sector, make_sector(1, 6000)));
    issue(cmd(OP_WRITE, sector + 1, make_sector(1, 6001)));
    issue(cmd(OP_READ, sector));
    run_until_idle("format error");
    CHECK(status_count[ST_CRC_ERROR] == 2 && stat_crc_errors == 2, "format error in word 0: %d CRC errors",
          status_count[ST_CRC_ERROR]);
    case_done("format_error_first_word");
  }

  // FINISHES FROM THREE SOURCES IN ONE CYCLE
  // A READ of a damaged record, a READ of a good one and a TRIM are timed so that one
  // decoder's CRC_ERROR, the other decoder's OK and the TRIM's map write reach the
  // table in the same core cycle. Each round moves the good READ and the TRIM by the
  // distance between their finishes and the damaged READ's in the round before. Two
  // reads of one length never finish together, because the second waits for the
  // storage unit and the banks, so the good record is tried in several kinds.
  // The stand-in decoders finish a fixed time after their last beat, and their last
  // beats were never granted in one cycle, so with them the case asks only that the
  // CRC_ERROR and the map write meet and the OK follow or lead by one cycle.
  {
    steady = true;
    const int damaged = 810, good = 811, trimmed = 812;
    issue(cmd(OP_WRITE, damaged, make_sector(1, 8100)));
    run_until_idle("finish meeting write");
    auto granules = record_granules(damaged);
    channels[granules[0].first].words[granules[0].second + 5] ^= 0x10;

    struct Timed {
      int64_t at;
      Command command;
    };
    bool met = false;
    int rounds = 0, before = errors, good_kind = 0;
    int64_t good_at = 0, trim_at = 0;   // core cycles after the damaged READ
    int64_t meeting_cycle = 0;
    for (int kind : {2, 3, 4, 1}) {
      if (met || errors != before) break;
      good_kind = kind;
      issue(cmd(OP_WRITE, good, make_sector(kind, 8110 + unsigned(kind))));
      issue(cmd(OP_WRITE, trimmed, make_sector(2, 8120)));
      run_until_idle("finish meeting writes");
      good_at = trim_at = 0;
      std::set<std::pair<int64_t, int64_t>> tried;
      for (int round = 0; round < 30 && !met && errors == before; round++) {
        rounds++;
        tried.insert({good_at, trim_at});
        int64_t first = std::min<int64_t>({0, good_at, trim_at});
        Command bad_read = cmd(OP_READ, damaged);
        bad_read.crc_expected = true;
        std::vector<Timed> plan = {{-first, bad_read}, {good_at - first, cmd(OP_READ, good)},
                                   {trim_at - first, cmd(OP_TRIM, trimmed)}};
        std::stable_sort(plan.begin(), plan.end(), [](const Timed& x, const Timed& y) { return x.at < y.at; });

        uint64_t start = core_cycles;
        finish_log.clear();
        log_finishes = true;
        for (auto& t : plan) {
          while (core_cycles < start + uint64_t(t.at)) step();
          issue(t.command);
        }
        run_until_idle("finish meeting", 20000);
        log_finishes = false;

        int64_t bad_finish = -1, good_finish = -1, map_finish = -1;
        for (auto& e : finish_log) {
          int64_t at = int64_t(e.cycle - start);
          if (e.source == 1) map_finish = at;
          else if (e.error) bad_finish = at;
          else good_finish = at;
        }
        CHECK(bad_finish >= 0 && good_finish >= 0 && map_finish >= 0, "finish meeting round %d: a source never finished",
              rounds);
        met = bad_finish == good_finish && bad_finish == map_finish;
        if (stand_in_engines) met = bad_finish == map_finish && std::abs(good_finish - bad_finish) <= 1;
        meeting_cycle = bad_finish + first;
        if (met) break;

        good_at += bad_finish - good_finish;
        trim_at += bad_finish - map_finish;
        // The finishes can step past each other by a cycle, so a repeated plan is moved on.
        while (tried.count({good_at, trim_at})) {
          good_at += int64_t(uniform(3)) - 1;
          trim_at += int64_t(uniform(3)) - 1;
        }
      }
    }
    CHECK(met, "no round brought the finishes of the three sources together");
    if (met)
      std::printf("finish meeting in round %d, %lld cycles after the damaged READ, good record of kind %d sent %+lld "
                  "and TRIM %+lld cycles from it\n", rounds, (long long)meeting_cycle, good_kind, (long long)good_at,
                  (long long)trim_at);
    channels[granules[0].first].words[granules[0].second + 5] ^= 0x10;
    steady = false;
    case_done("finish_sources_meet");
  }

  // FORMAT ERROR WITH THE REST OF THE RECORD LATE
  // The damaged record's first granule comes at once and the others on a slow
  // channel. The stand-in decoder stops at word 0, while the engine runs on to its
  // last beat. Either way the READ must not finish before its last granule has been
  // read, and a READ sent 400 cycles later must not take the late granules for its own.
  {
    const int damaged = 820, good = 821;
    issue(cmd(OP_WRITE, damaged, make_sector(1, 8200)));
    issue(cmd(OP_WRITE, good, make_sector(1, 8210)));
    run_until_idle("late granules writes");
    auto granules = record_granules(damaged);
    unsigned first_channel = granules[0].first, late = 0;
    for (auto& g : granules) late += g.first != first_channel;
    CHECK(late > 0, "late granules: every granule on channel %u", first_channel);

    channels[first_channel].words[granules[0].second] ^= 0x2;
    slow_channel = int(1 - first_channel);
    Command c = cmd(OP_READ, damaged);
    c.crc_expected = true;
    c.fetch = granules;
    issue(c);
    run_core_cycles(400);
    issue(cmd(OP_READ, good));
    run_until_idle("late granules", 200000);
    slow_channel = -1;
    channels[first_channel].words[granules[0].second] ^= 0x2;
    std::printf("format error in word 0 with %u of %zu granules late\n", late, granules.size());
    case_done("format_error_late_granules");
  }

  // FAULT IN ONE OF TWO FETCHES
  // Two READs of one record are sent back to back, and the memory model damages one
  // word of the first fetch of the record's first granule on its way out, not in
  // SDRAM. One READ must get CRC_ERROR and the other the data.
  {
    const int sector = 830;
    issue(cmd(OP_WRITE, sector, make_sector(1, 8300)));
    run_until_idle("fetch fault write");
    auto granules = record_granules(sector);
    fetch_fault = granules[0];
    fetch_fault_armed = true;
    finished.clear();
    for (int label = 1; label <= 2; label++) {
      Command c = cmd(OP_READ, sector);
      c.crc_allowed = true;
      c.label = label;
      issue(c);
    }
    run_until_idle("fetch fault");
    CHECK(!fetch_fault_armed, "the fetch fault was never applied");
    fetch_fault_armed = false;
    int crc = 0;
    for (int label = 1; label <= 2; label++) crc += finished.count(label) && finished[label].status == ST_CRC_ERROR;
    CHECK(crc == 1, "fault in one of two fetches: %d READs got CRC_ERROR", crc);
    case_done("fetch_fault_one_read");
  }

  // STORAGE RESET in mid-traffic
  {
    std::set<int> touched;
    for (int i = 0; i < 200; i++) {
      int sector = 300 + int(uniform(40));
      touched.insert(sector);
      unsigned r = uniform(10);
      if (r < 5) issue(cmd(OP_WRITE, sector, make_sector(1 + uniform(4), 2000 + i)));
      else if (r < 9) issue(cmd(OP_READ, sector));
      else issue(cmd(OP_TRIM, sector));
    }
    run_core_cycles(6000);
    std::printf("storage reset with %zu commands outstanding and %zu queued\n", outstanding.size(), host_queue.size());
    // The host stops its traffic at the reset and reads back in the first cycle after it.
    host_queue.clear();
    storage_reset(20);
    for (int sector : touched) issue(cmd(OP_READ, sector));
    run_until_idle("reads after storage reset");
    CHECK(events_seen == 1, "storage reset: %d storage reset events", events_seen);
    CHECK(top->stat_free_granules == total_granules, "free granules %u after reset", top->stat_free_granules);
    std::printf("storage reset: RESET completions %d\n", status_count[ST_RESET]);
    CHECK(status_count[ST_RESET] > 0, "storage reset ended no command");
    check_credits("after storage reset");
    case_done("core_reset_mid_traffic");
  }

  // DRAIN BOUND: the host keeps the command queue full through a storage reset. Only the
  // commands queued when the reset ends may complete with RESET, so the drain must end
  // however fast the host refills the queue. The bench ignores its credits here, because a
  // host that keeps them can refill the queue only as fast as completions come back.
  {
    ignore_credits = true;
    int reset_before = status_count[ST_RESET];
    int not_ready_before = status_count[ST_NOT_READY];
    for (int i = 0; i < 600; i++) {
      Command c = cmd(OP_READ, 300 + i % 40);
      c.not_ready_allowed = true;
      issue(c);
    }
    run_core_cycles(400);
    // rx is not paused, so it writes until the hold reaches it. Every command it wrote
    // before the reset may end with RESET, and none may be written in the reset.
    for (auto& kv : outstanding) kv.second.reset_allowed = true;
    if (rx_state != 0) rx_cmd.reset_allowed = true;
    hold_queue();
    size_t held = outstanding.size();
    for (auto& kv : outstanding) kv.second.reset_allowed = true;
    if (rx_state != 0) rx_cmd.reset_allowed = true;
    uint64_t reset_ps = now_ps;
    top->rst = 1;
    run_core_cycles(20);
    top->rst = 0;
    release_queue();
    size_t in_reset = 0;
    for (auto& kv : outstanding)
      if (kv.second.pushed_ps >= reset_ps) {
        kv.second.reset_allowed = true;
        in_reset++;
      }
    if (rx_state != 0) rx_cmd.reset_allowed = true;
    held += in_reset;
    shadow.clear();
    run_until_idle("drain under a full queue");
    wait_map_written("drain under a full queue");
    ignore_credits = false;
    int resets = status_count[ST_RESET] - reset_before;
    std::printf("drain bound: %zu commands outstanding at the reset, %zu of them written in it, RESET %d, NOT_READY %d\n",
                held, in_reset, resets, status_count[ST_NOT_READY] - not_ready_before);
    CHECK(resets <= int(held) + 1, "drain bound: %d RESET completions for %zu commands outstanding", resets, held);
    CHECK(status_count[ST_NOT_READY] > not_ready_before, "drain bound: no command saw the map rewrite");
    check_credits("after the drain bound");
    case_done("drain_bound");
  }

  // MEM RESET in mid-traffic, which takes the core with it
  {
    std::set<int> touched;
    for (int i = 0; i < 120; i++) {
      int sector = 400 + int(uniform(30));
      touched.insert(sector);
      if (uniform(2)) issue(cmd(OP_WRITE, sector, make_sector(1 + uniform(4), 3000 + i)));
      else issue(cmd(OP_READ, sector));
    }
    run_core_cycles(4000);
    std::printf("mem reset with %zu commands outstanding\n", outstanding.size());
    host_queue.clear();
    storage_reset(30, true);
    for (int sector : touched) issue(cmd(OP_READ, sector));
    run_until_idle("reads after mem reset");
    CHECK(events_seen == 3, "mem reset: %d storage reset events", events_seen);
    CHECK(top->stat_free_granules == total_granules, "free granules %u after mem reset", top->stat_free_granules);
    check_credits("after mem reset");
    case_done("mem_reset_mid_traffic");
  }

  // STORAGE RESET ACROSS ONE COMMAND'S INTAKE
  // A READ, then a WRITE, is followed by a storage reset that starts a swept number of
  // core cycles after the command is pushed into the queue, from the push until the
  // command has entered the table. The command must complete exactly once, with
  // RESET or its own result, every credit must come back, and the commands sent after
  // the reset must run normally. Each place of the intake must meet the reset.
  {
    steady = true;
    const int sector = 900, other = 901;
    const char* places[5] = {"crossing", "queue", "command register", "chain register", "table"};
    unsigned met[5] = {0, 0, 0, 0, 0}, rounds = 0;
    int before = errors;
    for (int op : {OP_READ, OP_WRITE}) {
      // The first round has no reset and measures the cycles from the push to the table.
      int64_t span = 0;
      for (int64_t delay = -1; delay <= span + 2 && errors == before; delay++) {
        if (op == OP_READ) {
          issue(cmd(OP_WRITE, sector, make_sector(3, 9000 + rounds)));
          run_until_idle("intake sweep write");
        }
        Command c = op == OP_READ ? cmd(OP_READ, sector) : cmd(OP_WRITE, sector, make_sector(2, 9100 + rounds));
        unsigned sent = cmds_sent, done = completed;
        int events = events_seen;
        issue(c);
        while (cmds_sent == sent) step();
        uint64_t pushed = core_cycles;
        if (delay < 0) {
          run_until_idle("intake calibration");
          span = int64_t(enter_cycle - pushed);
          continue;
        }

        run_core_cycles(uint64_t(delay));
        int place = enter_cycle >= pushed ? 4 : (top->mon_intake & 2) ? 3 : (top->mon_intake & 1) ? 2 : top->mon_queue ? 1 : 0;
        met[place]++;
        storage_reset(4, false, false);

        issue(cmd(OP_READ, sector));
        issue(cmd(OP_WRITE, other, make_sector(2, 9200 + rounds)));
        issue(cmd(OP_READ, other));
        run_until_idle("after the intake reset", 100000);
        CHECK(completed == done + 4, "intake reset %lld cycles after the push: %u completions, expected 4",
              (long long)delay, completed - done);
        CHECK(events_seen == events + 1, "intake reset: %d storage reset events", events_seen - events);
        check_credits("intake reset");
        rounds++;
      }
      std::printf("intake sweep of %s: %lld cycles from the push to the table\n", op == OP_READ ? "READ" : "WRITE",
                  (long long)span);
    }
    // A lost command stays outstanding, and every later case would wait out its limit.
    if (errors != before) {
      case_done("reset_at_intake");
      std::printf("FAIL: %d errors, later cases not run\n", errors);
      return 1;
    }
    issue(cmd(OP_TRIM, other));
    run_until_idle("intake sweep trim");
    std::printf("intake sweep: %u rounds, the reset met the command in:", rounds);
    for (int p = 0; p < 5; p++) {
      std::printf(" %s %u%s", places[p], met[p], p < 4 ? "," : "\n");
      CHECK(met[p] > 0, "intake sweep: the reset never met the command in the %s", places[p]);
    }
    steady = false;
    case_done("reset_at_intake");
  }

  // PUSHES AROUND A STORAGE RESET
  // The queue is closed toward rx before the reset rises, so rx_sample sees no command
  // taken at any rx edge of the reset, the first two included. Each round stages a WRITE,
  // holds it at the port and lets it go at a swept rx edge, from three before the hold
  // rises to sixteen after it, and a READ of its sector follows. The hold rises at four phases
  // of the rx clock. A command pushed before the reset must end with RESET and one pushed
  // after it with NOT_READY, and a WRITE offered when the reset ends must be taken within
  // five rx cycles of the end.
  {
    steady = true;
    const int sector = 910, other = 911;
    const char* places[4] = {"before the hold", "in the hold, before the reset", "in the reset", "after the reset"};
    const uint64_t take_limit_ps = 5 * 6667;
    unsigned met[2][4] = {}, rounds = 0, offered_at_end = 0;
    unsigned offers_before[3] = {reset_offers[0], reset_offers[1], reset_offers[2]};
    uint64_t worst_take_ps = 0, worst_hold_ps = 0;
    int before = errors;
    for (int bin = 0; bin < 4 && errors == before; bin++) {
      for (int edge = -3; edge <= 16 && errors == before; edge++) {
        Command write = cmd(OP_WRITE, sector, make_sector(2, 9300 + rounds));
        Command read = cmd(OP_READ, sector);
        write.label = 1;
        read.label = 2;
        for (Command* c : {&write, &read}) c->reset_allowed = c->not_ready_allowed = true;
        finished.clear();
        unsigned done = completed;
        int events = events_seen;
        rx_hold = true;
        issue(write);
        issue(read);
        while (rx_state != 3) step();
        wait_hold_seen(false);

        // A WRITE let go before the hold is pushed while the phase is found.
        uint64_t offer_ps = 0;
        if (edge < 0) {
          rx_hold = false;
          offer_ps = now_ps;
          uint64_t from = rx_cycles;
          while (rx_cycles < from + uint64_t(-edge)) step();
        }
        do run_core_cycles(1);
        while ((now_ps - rx_rise_ps) / 1650 != uint64_t(bin));
        top->queue_hold = 1;
        uint64_t hold_rx = rx_cycles, hold_ps = now_ps, reset_ps = 0, end_ps = 0;
        uint64_t start_core = core_cycles, last_core = core_cycles, reset_core = 0;
        bool seen = false, released = false;
        while (!released || rx_hold) {
          if (rx_hold && int64_t(rx_cycles) >= int64_t(hold_rx) + edge) {
            rx_hold = false;
            offer_ps = now_ps;
          }
          step();
          if (core_cycles == last_core) continue;
          last_core = core_cycles;
          if (reset_ps == 0 && seen) {
            top->rst = 1;
            reset_ps = now_ps;
            reset_core = core_cycles;
          } else if (reset_ps == 0) {
            seen = top->queue_hold_seen;
          } else if (end_ps == 0 && core_cycles == reset_core + 4) {
            top->rst = 0;
            end_ps = now_ps;
          } else if (end_ps != 0 && !released) {
            top->queue_hold = 0;
            released = true;
          }
          if (core_cycles > start_core + 1000) {
            CHECK(false, "push around the reset, round %u: sequence not finished after 1000 core cycles", rounds);
            break;
          }
        }
        worst_hold_ps = std::max(worst_hold_ps, reset_ps - hold_ps);
        shadow.clear();
        run_until_idle("pushes around the reset", 100000);
        uint64_t limit = core_cycles + 100000;
        while (top->rx_core_reset && core_cycles < limit) step();
        CHECK(!top->rx_core_reset, "push around the reset: map not written after 100000 core cycles");

        CHECK(completed == done + 2, "push around the reset, round %u: %u completions, expected 2", rounds,
              completed - done);
        for (int label = 1; label <= 2; label++) {
          if (!finished.count(label)) continue;
          const Finish& f = finished[label];
          int place = f.pushed_ps < hold_ps ? 0 : f.pushed_ps < reset_ps ? 1 : f.pushed_ps < end_ps ? 2 : 3;
          int expected = f.pushed_ps < reset_ps ? ST_RESET : ST_NOT_READY;
          met[label - 1][place]++;
          CHECK(place != 2 && f.status == expected, "%s pushed %+.3f ns from the reset (%s), round %u: status %d, expected %d",
                label == 1 ? "WRITE" : "READ", (double(f.pushed_ps) - double(reset_ps)) / 1e3, places[place], rounds,
                f.status, expected);
          if (label == 1 && offer_ps < end_ps && f.pushed_ps >= end_ps) {
            offered_at_end++;
            worst_take_ps = std::max(worst_take_ps, f.pushed_ps - end_ps);
            CHECK(f.pushed_ps - end_ps <= take_limit_ps, "WRITE offered through the reset taken %.3f ns after its end",
                  double(f.pushed_ps - end_ps) / 1e3);
          }
        }
        check_credits("push around the reset");

        issue(cmd(OP_READ, sector));
        issue(cmd(OP_WRITE, other, make_sector(2, 9400 + rounds)));
        issue(cmd(OP_READ, other));
        run_until_idle("after the push around the reset", 100000);
        CHECK(events_seen == events + 1, "push around the reset: %d storage reset events", events_seen - events);
        rounds++;
      }
    }
    rx_hold = false;
    if (errors != before) {
      case_done("push_during_reset");
      std::printf("FAIL: %d errors, later cases not run\n", errors);
      return 1;
    }
    issue(cmd(OP_TRIM, other));
    run_until_idle("push around the reset trim");
    for (int op = 0; op < 2; op++) {
      std::printf("pushes around the reset, %s of %u rounds:", op ? "READ" : "WRITE", rounds);
      for (int p = 0; p < 4; p++) std::printf(" %s %u%s", places[p], met[op][p], p < 3 ? "," : "\n");
    }
    unsigned offers[3];
    for (int k = 0; k < 3; k++) offers[k] = reset_offers[k] - offers_before[k];
    std::printf("commands offered and refused at rx edges of the reset: first %u, second %u, later %u\n", offers[0],
                offers[1], offers[2]);
    std::printf("hold to reset at most %.3f ns; %u WRITEs offered through the reset end, taken at most %.3f ns after it\n",
                double(worst_hold_ps) / 1e3, offered_at_end, double(worst_take_ps) / 1e3);
    for (int op = 0; op < 2; op++)
      for (int p : {0, 1, 3})
        if (op == 0 || p != 1) CHECK(met[op][p] > 0, "no %s was pushed %s", op ? "READ" : "WRITE", places[p]);
    CHECK(offers[0] > 0 && offers[1] > 0, "no command was offered at the first two rx edges of a reset");
    CHECK(offered_at_end > 0, "no WRITE was offered when a reset ended");
    steady = false;
    case_done("push_during_reset");
  }

  // COMMANDS MEETING A MAP FILL
  // A sector's map entry is pushed out of the cache by lookups of three sectors of its
  // set, and its channel is made slow, so that its next lookup leaves a fill out for
  // about 3,000 mem cycles. Later commands of the sector arrive while the fill is out.
  // A READ of another sector, whose entry is cached and whose channel is not slow, must
  // complete before the first of them, because the fill no longer holds the storage unit.
  {
    auto evict = [&](int sector) {
      for (int k = 1; k <= 3; k++) {
        issue(cmd(OP_READ, sector + 768 * k));
        run_until_idle("eviction");
      }
    };
    auto wait_miss_out = [&](const char* what) {
      const uint64_t limit = core_cycles + 20000;
      while (top->mon_misses_out == 0 && core_cycles < limit) step();
      CHECK(top->mon_misses_out != 0, "%s: no map fill out", what);
    };

    for (int round = 0; round < 2; round++) {
      const int sector = 1500 + round, other = 1502 + round;   // on the slow channel, and on the other
      issue(cmd(OP_WRITE, sector, make_sector(1 + round, 15000 + round)));
      issue(cmd(OP_WRITE, other, make_sector(0, 0)));
      issue(cmd(OP_READ, other));
      run_until_idle("fill writes");
      evict(sector);
      uint64_t joined_before = misses_joined, issued_before = misses_issued;
      finished.clear();
      slow_channel = sector & 1;
      Command first = cmd(OP_READ, sector);
      first.label = 1;
      issue(first);
      wait_miss_out("first READ");
      Command beside = cmd(OP_READ, other);
      beside.label = 2;
      issue(beside);
      if (round == 0) {
        // a READ, a WRITE and a TRIM, then a READ behind them
        issue(cmd(OP_READ, sector));
        issue(cmd(OP_WRITE, sector, make_sector(3, 15100)));
        issue(cmd(OP_TRIM, sector));
        issue(cmd(OP_READ, sector));
      } else {
        // several READs share the fill
        for (int i = 0; i < 4; i++) issue(cmd(OP_READ, sector));
      }
      run_core_cycles(600);
      CHECK(top->mon_misses_out != 0, "round %d: the fill landed before the later commands arrived", round);
      slow_channel = -1;
      run_until_idle("commands meeting a fill", 400000);
      CHECK(finished.count(1) && finished.count(2) && finished[2].order < finished[1].order,
            "round %d: the READ of the other sector waited for the fill", round);
      CHECK(misses_issued - issued_before == 1 && misses_joined - joined_before >= (round == 0 ? 1u : 4u),
            "round %d: %llu fills issued and %llu lookups joined", round,
            (unsigned long long)(misses_issued - issued_before), (unsigned long long)(misses_joined - joined_before));
      std::printf("fill of sector %d: %llu lookups joined it\n", sector,
                  (unsigned long long)(misses_joined - joined_before));
      issue(cmd(OP_READ, sector));
      run_until_idle("read after the fill");
      issue(cmd(OP_TRIM, sector));
      issue(cmd(OP_TRIM, other));
      run_until_idle("trims after the fill");
    }
    case_done("commands_meet_fill");

    // LANDED READ WITHOUT AN OUTPUT SLOT
    // A READ misses with its channel slow. READs of four zero sectors on the other
    // channel then take every output slot while tx is stopped, so the fill lands with
    // no slot free, and the READ must wait until tx frees one.
    {
      const int sector = 1506;
      const int zeros[4] = {1509, 1511, 1513, 1515};
      issue(cmd(OP_WRITE, sector, make_sector(2, 15300)));
      for (int z : zeros) issue(cmd(OP_WRITE, z, make_sector(0, 0)));
      for (int z : zeros) issue(cmd(OP_READ, z));
      run_until_idle("landed READ writes");
      evict(sector);
      uint64_t released_before = misses_released;
      slow_channel = sector & 1;
      issue(cmd(OP_READ, sector));
      wait_miss_out("landed READ");
      tx_stall = true;
      for (int z : zeros) issue(cmd(OP_READ, z));
      const uint64_t limit = core_cycles + 20000;
      while (top->mon_misses_landed == 0 && core_cycles < limit) step();
      run_core_cycles(2000);
      CHECK(top->mon_misses_landed != 0 && misses_released == released_before,
            "the landed READ did not wait for an output slot: %u landed, %llu released", unsigned(top->mon_misses_landed),
            (unsigned long long)(misses_released - released_before));
      tx_stall = false;
      slow_channel = -1;
      run_until_idle("landed READ");
      CHECK(misses_released == released_before + 1, "landed READ: %llu fills released",
            (unsigned long long)(misses_released - released_before));
      issue(cmd(OP_TRIM, sector));
      for (int z : zeros) issue(cmd(OP_TRIM, z));
      run_until_idle("landed READ trims");
    }
    case_done("landed_read_waits");

    // READ PICK BOUND
    // With tx stopped, 32 READs fill the table and wait for output slots. Tx then
    // starts again while the host keeps the table full of READs, so a READ in a high
    // entry keeps meeting ready READs in the entries freed below it. The counts start
    // when tx starts, so that the wait for tx is left out.
    const int base = 3600, count = 40;
    for (int s = 0; s < count; s++) issue(cmd(OP_WRITE, base + s, make_sector(1 + s % 4, 16000 + s)));
    run_until_idle("bound writes");
    tx_stall = true;
    for (int i = 0; i < 32; i++) issue(cmd(OP_READ, base + i));
    run_core_cycles(20000);
    tx_stall = false;
    top->mon_read_restart = 1;
    run_core_cycles(1);
    top->mon_read_restart = 0;
    read_passed_peak = read_ready_peak = 0;
    for (int i = 0; i < 400; i++) issue(cmd(OP_READ, base + (7 * i) % count));
    run_until_idle("read pick bound", 4000000);
    std::printf("READ pick bound: a ready READ was passed by at most %u picks and ready for at most %u core cycles (%.2f us)\n",
                read_passed_peak, read_ready_peak, read_ready_peak / 90.0);
    CHECK(read_passed_peak >= 16, "the READs never queued for the pick, at most %u passed", read_passed_peak);
    for (int s = 0; s < count; s++) issue(cmd(OP_TRIM, base + s));
    run_until_idle("bound trims");
    case_done("read_pick_bound");

    // COMMIT HELD ON A FULL FILL LIST
    // Four READs of uncached sectors on a slow channel fill the list. A TRIM of a fifth
    // uncached sector must not start its commit until a slot is released, and the check
    // of every start in core_sample fails if it does.
    {
      const int reads[4] = {2800, 2802, 2804, 2806};
      const int trimmed = 2809;
      slow_channel = 0;
      finished.clear();
      for (int r : reads) issue(cmd(OP_READ, r));
      const uint64_t limit = core_cycles + 20000;
      while (top->mon_misses_out != 4 && core_cycles < limit) step();
      CHECK(top->mon_misses_out == 4, "full list: only %u fills out", unsigned(top->mon_misses_out));
      Command trim = cmd(OP_TRIM, trimmed);
      trim.label = 5;
      issue(trim);
      run_core_cycles(1500);
      CHECK(top->mon_misses_out == 4 && !finished.count(5), "full list: the TRIM completed while every slot was in use");
      slow_channel = -1;
      run_until_idle("commit held on a full list");
      CHECK(finished.count(5) && finished[5].status == ST_OK, "full list: the TRIM did not complete OK");
    }
    case_done("pipe_commit_held_full_list");

    // A commit started on a full list overwrites a slot, whose owner then waits for ever.
    if (start_on_full_list) {
      std::printf("FAIL: %d errors, later cases not run\n", errors);
      return 1;
    }

    // WRITE BEHIND A STREAM OF TRIMS
    // TRIMs of 31 new sectors take entries 0 to 30 while their channel is slow, and a
    // WRITE takes entry 31. TRIMs of new sectors then follow without a pause, one as
    // each credit returns, so a lowest-entry commit pick would always find one below
    // the WRITE. The WRITE must commit within the bound of 31 other commit picks.
    {
      const int trim_base = 2000, write_sector = 2001, stream = 200;
      finished.clear();
      entry_of_label.clear();
      commit_passed_peak = 0;
      slow_channel = 0;
      for (int i = 0; i < 31; i++) issue(cmd(OP_TRIM, trim_base + 2 * i));
      Command write = cmd(OP_WRITE, write_sector, make_sector(1, 17000));
      write.label = 1;
      issue(write);
      for (int i = 0; i < stream; i++) {
        Command trim = cmd(OP_TRIM, trim_base + 62 + 2 * i);
        trim.label = i == stream - 1 ? 2 : 0;
        issue(trim);
      }
      run_core_cycles(3000);
      slow_channel = -1;
      run_until_idle("write behind trims", 4000000);
      std::printf("WRITE behind TRIMs: the WRITE in entry %d, a ready commit passed by at most %u commit picks\n",
                  entry_of_label.count(1) ? entry_of_label[1] : -1, commit_passed_peak);
      CHECK(entry_of_label.count(1) && entry_of_label[1] == 31, "the WRITE behind the TRIMs took entry %d, not 31",
            entry_of_label.count(1) ? entry_of_label[1] : -1);
      CHECK(finished.count(1) && finished[1].status == ST_OK, "WRITE behind the TRIMs did not complete OK");
      CHECK(finished.count(1) && finished.count(2) && finished[1].order < finished[2].order,
            "the WRITE completed only after the last TRIM of the stream");
      CHECK(commit_passed_peak >= 16, "the commits never queued for the pick, at most %u passed", commit_passed_peak);
      issue(cmd(OP_READ, write_sector));
      issue(cmd(OP_TRIM, write_sector));
      run_until_idle("write behind trims cleanup");
    }
    case_done("pipe_write_behind_trims");

    // RELEASED WAITER
    // READ(S) misses with its channel slow. Tx is stopped while READs of four zero
    // sectors take every output slot, and READs of cached unwritten sectors and a
    // second READ(S) fill the table behind them. When tx starts again the rotation
    // reaches the second READ(S) in a high entry, which joins the fill, while the host
    // keeps the lower entries full of READs that end at their lookup. After the release
    // it must be the next READ picked, and at most 31 rotation picks of other entries
    // may be taken while it is in the table and not waiting for the fill. A TRIM sent
    // in the middle of the stream is the only commit, so at most two READ picks may be
    // taken while it is ready: one decided before its readiness reached the pick, and
    // none after that, because the toggle then prefers the commit.
    {
      const int sector = 1520;
      const int zeros[4] = {2701, 2703, 2705, 2707};
      std::vector<int> unwritten;
      for (int i = 0; i < 30; i++) unwritten.push_back(2601 + 2 * i);
      issue(cmd(OP_WRITE, sector, make_sector(2, 17100)));
      for (int z : zeros) issue(cmd(OP_WRITE, z, make_sector(0, 0)));
      run_until_idle("released waiter writes");
      for (int z : zeros) issue(cmd(OP_READ, z));
      for (int u : unwritten) issue(cmd(OP_READ, u));
      run_until_idle("released waiter caching");
      evict(sector);
      commit_reads_peak = 0;
      slow_channel = sector & 1;
      issue(cmd(OP_READ, sector));
      wait_miss_out("released waiter");
      tx_stall = true;
      for (int z : zeros) issue(cmd(OP_READ, z));
      for (int i = 0; i < 26; i++) issue(cmd(OP_READ, unwritten[i]));
      Command watched = cmd(OP_READ, sector);
      watched.label = 4;
      watch_label = 4;
      issue(watched);
      for (int i = 0; i < 600; i++) {
        issue(cmd(OP_READ, unwritten[i % 30]));
        if (i == 300) issue(cmd(OP_TRIM, zeros[0]));
      }
      run_core_cycles(300);
      tx_stall = false;
      run_until_idle("released waiter", 4000000);
      slow_channel = -1;
      std::printf("released waiter: entry %d joined, first pick after its release entry %d%s, %u rotation picks of "
                  "other entries while it was ready and %u while it waited for the fill\n",
                  watch_entry, pick_after_release, pick_after_release_priority ? " by priority" : "", watch_passed,
                  watch_passed_waiting);
      CHECK(watch_joined && watch_released && watch_started, "the watched READ did not join, get released and start");
      CHECK(watch_entry >= 24, "the watched READ joined from entry %d, not a high entry", watch_entry);
      CHECK(pick_after_release == watch_entry && pick_after_release_priority,
            "the first READ pick after the release was entry %d, not the released waiter in entry %d",
            pick_after_release, watch_entry);
      CHECK(watch_passed <= 31, "the released waiter was passed by %u rotation picks while ready", watch_passed);
      std::printf("TRIM among the READs: at most %u READ picks while a commit was ready\n", commit_reads_peak);
      CHECK(commit_reads_peak <= 2, "%u READ picks were taken while the TRIM was ready", commit_reads_peak);
      watch_label = -1;
      watch_pushed = watch_arrived = false;
      for (int z : zeros) issue(cmd(OP_TRIM, z));
      issue(cmd(OP_TRIM, sector));
      run_until_idle("released waiter trims");
    }
    case_done("pipe_released_waiter_passed");


    // STORAGE RESET WITH A FILL OUT
    // The fill's done event comes back during the fence and is ignored. A READ held at
    // the port through the reset is pushed at the first rx edge after it ends, and is
    // answered NOT_READY while the map is written.
    const int sector = 1504;
    issue(cmd(OP_WRITE, sector, make_sector(2, 15200)));
    run_until_idle("reset fill write");
    evict(sector);
    slow_channel = sector & 1;
    Command missed = cmd(OP_READ, sector);
    missed.reset_allowed = true;
    issue(missed);
    wait_miss_out("READ before the reset");
    Command late = cmd(OP_READ, sector);
    late.label = 3;
    late.reset_allowed = late.not_ready_allowed = true;
    rx_hold = true;
    issue(late);
    const uint64_t limit = core_cycles + 2000;
    while (rx_state != 3 && core_cycles < limit) step();
    CHECK(rx_state == 3 && top->mon_misses_out != 0, "reset with a fill out: READ not held at the port, %u fills out",
          unsigned(top->mon_misses_out));
    finished.clear();
    for (auto& kv : outstanding) kv.second.reset_allowed = true;
    top->rst = 1;
    run_core_cycles(4);
    top->rst = 0;
    rx_hold = false;
    slow_channel = -1;
    shadow.clear();
    run_core_cycles(10);
    CHECK(top->mon_misses_out == 0, "fill list not cleared by the storage reset");
    wait_map_written("reset with a fill out");
    run_until_idle("reset with a fill out");
    CHECK(finished.count(3) && finished[3].status == ST_NOT_READY,
          "READ pushed as the reset ended: status %d, expected NOT_READY", finished.count(3) ? finished[3].status : -1);
    CHECK(top->mon_misses_out == 0, "a fill entered the list after the reset");
    issue(cmd(OP_READ, sector));
    issue(cmd(OP_WRITE, sector, make_sector(3, 15201)));
    issue(cmd(OP_READ, sector));
    issue(cmd(OP_TRIM, sector));
    run_until_idle("after the reset with a fill out");
    CHECK(top->stat_free_granules == total_granules, "free granules %u after the reset", top->stat_free_granules);
    case_done("reset_with_fill_out");
    // A slot left behind by the reset stops every later lookup of its sector.
    if (errors) {
      std::printf("FAIL: %d errors, later cases not run\n", errors);
      return 1;
    }
  }

  // STACK FALLBACK: four-granule records in rotation, even sectors trimmed, then nine granules
  {
    CHECK(top->stat_free_granules == total_granules, "fallback start: free granules %u", top->stat_free_granules);
    Sector four = make_sector(4, 1);
    CHECK(granules_of(four) == 4, "fallback sector takes %u granules", granules_of(four));
    int sectors = int(total_granules / 4);
    for (int s = 0; s < sectors; s++) {
      Sector d = make_sector(4, 5000 + s);
      if (granules_of(d) != 4) d = four;
      issue(cmd(OP_WRITE, 1000 + s, d));
    }
    run_until_idle("fallback fill");
    CHECK(top->stat_free_granules == 0, "fallback fill: free granules %u", top->stat_free_granules);
    for (int s = 0; s < sectors; s += 2) issue(cmd(OP_TRIM, 1000 + s));
    run_until_idle("fallback trim");
    Sector random = make_sector(1, 77);
    issue(cmd(OP_WRITE, 2000, random));
    issue(cmd(OP_READ, 2000));
    run_until_idle("fallback write");
    CHECK(top->stat_free_granules == expected_free(total_granules), "fallback: free granules %u, expected %u",
          top->stat_free_granules, expected_free(total_granules));
    case_done("stack_fallback");

    // FILL UNTIL NO SPACE
    int no_space_before = status_count[ST_NO_SPACE];
    int sector = 2001;
    while (status_count[ST_NO_SPACE] == no_space_before && sector < 2200) {
      Command c = cmd(OP_WRITE, sector++, make_sector(1, 9000 + sector));
      c.no_space_allowed = true;
      issue(c);
      run_until_idle("fill");
    }
    unsigned free_now = expected_free(total_granules);
    std::printf("no space after %d writes, info %d, free %u\n", sector - 2001, last_no_space_info, free_now);
    CHECK(status_count[ST_NO_SPACE] == no_space_before + 1, "fill never reached NO_SPACE");
    CHECK(last_no_space_info == int(free_now) && free_now < 9, "NO_SPACE info %d, free %u", last_no_space_info, free_now);
    CHECK(top->stat_free_granules == free_now, "free granules %u, expected %u", top->stat_free_granules, free_now);
    for (int s = 1; s < sectors; s += 2) issue(cmd(OP_READ, 1000 + s));
    for (int s = 2000; s < sector; s++) issue(cmd(OP_READ, s));
    run_until_idle("read back after fill");
    case_done("fill_to_full");

    // STACK BUFFER FULL DURING A COMMIT
    // The sectors written last hold stacks A0 to B1. Trimming the even ones, whose map
    // entries are on channel A, with channel B slow keeps the spill of a B stack
    // waiting, so the frees of later trims fill that stack's buffer and the free
    // loop has to spill it.
    unsigned spills_before = stack_spills;
    slow_channel = 1;
    for (int s = 2000; s < sector; s += 2) issue(cmd(OP_TRIM, s));
    run_until_idle("trims with channel B slow", 4000000);
    slow_channel = -1;
    for (int s = 2000; s < sector; s++) issue(cmd(OP_READ, s));
    run_until_idle("read back after trims");
    CHECK(top->stat_free_granules == expected_free(total_granules), "free granules %u, expected %u",
          top->stat_free_granules, expected_free(total_granules));
    std::printf("spills while channel B was slow: %u, of them from the free loop %u\n", stack_spills - spills_before,
                spills_from_free);
    CHECK(peak_stack_fill == 64 && spills_from_free > 0, "the free loop never found a stack buffer full");
    case_done("stack_full_during_commit");

    // WRITTEN RECORDS WAITING FOR THEIR COMMIT
    // With tx taking no completion the output slots stay taken, so the later READs
    // wait for a slot and the WRITE behind each of them cannot commit. Each engine then
    // holds one written record for its commit and has written the next in its buffer.
    for (int s = 1; s < sectors; s += 2) issue(cmd(OP_TRIM, 1000 + s));
    for (int s = 2000; s < sector; s++) issue(cmd(OP_TRIM, s));
    run_until_idle("trims before held records");
    for (int s = 0; s < 8; s++) issue(cmd(OP_WRITE, 3000 + s, make_sector(2 + s % 3, 11000 + s)));
    run_until_idle("first writes of held records");
    tx_stall = true;
    for (int s = 0; s < 8; s++) issue(cmd(OP_READ, 3000 + s));
    for (int s = 0; s < 8; s++) issue(cmd(OP_WRITE, 3000 + s, make_sector(1 + s % 4, 12000 + s)));
    run_core_cycles(20000);
    tx_stall = false;
    run_until_idle("held records");
    for (int s = 0; s < 8; s++) issue(cmd(OP_READ, 3000 + s));
    run_until_idle("held records read back");
    CHECK(top->stat_free_granules == expected_free(total_granules), "free granules %u, expected %u",
          top->stat_free_granules, expected_free(total_granules));
    case_done("held_record_commit");
  }

  // REQUEST ROOM
  // With channel B slow, READs of nine-granule records and incompressible WRITEs pile
  // up requests on it until a job waits with 15 of the channel's requests outstanding.
  // Every command must still complete, because the done stage makes room.
  {
    for (int s = 0; s < 8; s++) issue(cmd(OP_WRITE, 3300 + s, make_sector(1, 14000 + s)));
    run_until_idle("request room writes");
    uint64_t full_before[8];
    std::memcpy(full_before, room_waits_full[1], sizeof full_before);
    slow_channel = 1;
    for (int s = 0; s < 8; s++) issue(cmd(OP_READ, 3300 + s));
    for (int s = 0; s < 8; s++) issue(cmd(OP_WRITE, 3310 + s, make_sector(1, 14100 + s)));
    run_until_idle("request room", 4000000);
    slow_channel = -1;
    const char* kinds[8] = {"record write", "map write", "spill", "map clear", "record read", "map read", "fill", "fence"};
    std::printf("request room: core cycles waited with 15 outstanding on channel B:");
    for (int k = 0; k < 8; k++)
      if (room_waits_full[1][k] != full_before[k])
        std::printf(" %s %llu", kinds[k], (unsigned long long)(room_waits_full[1][k] - full_before[k]));
    std::printf("; peak outstanding A %u, B %u\n", peak_inflight[0], peak_inflight[1]);
    CHECK(room_waits_full[1][0] > full_before[0], "no record write of an allocation waited with 15 requests outstanding");
    CHECK(peak_inflight[0] <= 15 && peak_inflight[1] <= 15, "a channel had %u and %u requests outstanding",
          peak_inflight[0], peak_inflight[1]);
    case_done("request_room_full");
  }

  // REFUSED WRITE BETWEEN A COMMITTED WRITE AND A READ
  // WRITE a commits, the store is filled until a nine-granule record no longer fits,
  // then WRITE b, refused with NO_SPACE, and a READ are sent back to back. The READ
  // must return a and complete after the refusal. The second round commits an
  // all-zero WRITE as a, whose READ needs no fetch, so a READ that did not wait for b
  // would complete long before the refusal.
  {
    const int sector = 3100;
    Sector b = make_sector(1, 13001);
    CHECK(granules_of(b) == 9, "refused record takes %u granules", granules_of(b));
    int next = 3200;
    for (const Sector& a : {make_sector(2, 13000), make_sector(0, 0)}) {
      issue(cmd(OP_WRITE, sector, a));
      run_until_idle("refusal write a");
      while (expected_free(total_granules) >= 9 && next < 3400) {
        issue(cmd(OP_WRITE, next, make_sector(1, 13100 + unsigned(next))));
        next++;
        run_until_idle("refusal fill");
      }
      std::printf("refusal: %u granules free after %d writes, a %s\n", expected_free(total_granules), next - 3200,
                  sector_zero(a) ? "all zero" : "stored");

      Command write_b = cmd(OP_WRITE, sector, b);
      write_b.no_space_allowed = true;
      write_b.label = 1;
      Command read = cmd(OP_READ, sector);
      read.expect_given = read.expect_data = true;
      read.expect = a;
      read.label = 2;
      finished.clear();
      issue(write_b);
      issue(read);
      run_until_idle("refusal", 50000);
      CHECK(finished.count(1) && finished[1].status == ST_NO_SPACE, "WRITE b was not refused");
      CHECK(finished.count(1) && finished.count(2) && finished[2].order > finished[1].order,
            "the READ completed before the refusal of the WRITE ahead of it");
    }
    case_done("refused_write_then_read");
  }

  // TRIM HELD BEHIND A READ, THEN A WRITE ON A FULL STORE
  // With 5 granules free, a READ of a nine-granule record on a slow channel holds the
  // TRIM behind it, and the incompressible WRITE sent after the TRIM completes its
  // record first. The WRITE is refused before the TRIM releases the sector's
  // granules, and the sector ends unwritten. The refusal completes in its turn, after
  // the TRIM, so its info word already counts the 9 granules that the TRIM released.
  {
    const int sector = 3200;
    for (int s = 3400; expected_free(total_granules) >= 8 && s < 3410; s++) {
      issue(cmd(OP_WRITE, s, make_sector(2, 15100 + unsigned(s))));
      run_until_idle("trim then write fill");
    }
    auto stored = shadow.find(sector);
    CHECK(stored != shadow.end() && granules_of(stored->second) == 9 && expected_free(total_granules) == 5,
          "trim then write: sector %d not a nine-granule record, or %u granules free", sector,
          expected_free(total_granules));
    slow_channel = int(record_granules(sector).back().first);
    Command read = cmd(OP_READ, sector);
    read.label = 1;
    Command trim = cmd(OP_TRIM, sector);
    trim.label = 2;
    Command write = cmd(OP_WRITE, sector, make_sector(1, 15000));
    write.no_space_allowed = true;
    write.label = 3;
    finished.clear();
    last_no_space_info = -1;
    issue(read);
    issue(trim);
    issue(write);
    run_until_idle("trim then write", 400000);
    slow_channel = -1;
    CHECK(finished.count(3) && finished[3].status == ST_NO_SPACE && last_no_space_info == 14,
          "WRITE behind the held TRIM: status %d, info %d, expected NO_SPACE with 14 granules free",
          finished.count(3) ? finished[3].status : -1, last_no_space_info);
    issue(cmd(OP_READ, sector));
    run_until_idle("trim then write read back");
    CHECK(top->stat_free_granules == expected_free(total_granules), "free granules %u, expected %u",
          top->stat_free_granules, expected_free(total_granules));
    case_done("trim_then_write_full");
  }

  check_credits("end");
  CHECK(stat_commands == completed, "command pulses %u, completions %u", stat_commands, completed);
  std::printf("stack spills %u, fills %u\n", stack_spills, stack_fills);
  CHECK(stack_spills > 0 && stack_fills > 0, "stack buffers never spilled or filled");
  case_done("no_double_allocation");
  std::printf("completions %u, allocations %llu, statuses:", completed, (unsigned long long)allocations);
  for (auto& kv : status_count) std::printf(" %d:%d", kv.first, kv.second);
  std::printf("\ncore cycles %llu\n", (unsigned long long)core_cycles);
  top->final();
  delete top;
  if (errors) {
    std::printf("FAIL: %d errors\n", errors);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
