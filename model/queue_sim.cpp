// =============================================================================
// queue_sim.cpp
// Cycle model of the request and result queues
// =============================================================================

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

// -----------------------------------------------------------------------------
// Sizes and options
// -----------------------------------------------------------------------------
constexpr int PIPES        = 4;
constexpr int SLICES       = 4;
constexpr int BANKS        = 8;
constexpr int LANE_STAGES  = 3;
constexpr int SEQUENCES    = 64;

struct Config {
  long        cycles        = 1000000;
  int         lanes         = 2;
  int         skid_depth    = 3;
  int         merge_depth   = 8;
  int         merge_writes  = 4;
  int         merge_reads   = 2;
  int         credits       = 6;
  int         bank_depth    = 6;
  int         wb_depth      = 2;
  int         result_depth  = 8;
  int         outstanding   = 64;
  int         credit_delay  = 3;
  bool        place_per_update = false;
  bool        dump_stall    = false;
  bool        summary       = false;
  bool        move_by_rank  = false;
  std::string workload      = "uniform";
  uint64_t    seed          = 1;
};

struct Update {
  uint64_t stamp        = 0;
  long     accept_cycle = 0;
  int      pipe         = 0;
  int      seq          = 0;
  int      slice        = 0;
  int      bank         = 0;
  int      row          = 0;
  bool     wb_place     = false;
};

struct Stage {
  bool   valid = false;
  Update update;
};

// place rows, -1 when the place is invalid
struct WriteBack {
  std::array<int, 4> place;
  int                reserved = 0;

  WriteBack() { place.fill(-1); }
  int find(int row, int depth) const {
    for (int k = 0; k < depth; ++k)
      if (place[k] == row) return k;
    return -1;
  }
  int taken(int depth) const {
    int count = reserved;
    for (int k = 0; k < depth; ++k)
      if (place[k] >= 0) count++;
    return count;
  }
};

struct ResultQueue {
  std::deque<Update> entries;
  int                reserved = 0;
};

struct Peaks {
  int  skid         = 0;
  int  merge        = 0;
  int  bank_queue   = 0;
  int  wb_used      = 0;
  int  result_used  = 0;
  int  result_held  = 0;
  int  outstanding  = 0;
  int  credit_low   = 1 << 30;
};

static void usage(const char *program) {
  std::fprintf(stderr,
      "usage: %s [options]\n"
      "  --workload uniform|hot|bank|single   offered traffic (uniform)\n"
      "  --cycles N                           clock cycles (1000000)\n"
      "  --seed N                             random seed (1)\n"
      "  --lanes 1|2|3                        lanes per slice (2)\n"
      "  --skid-depth N                       skid entries (3)\n"
      "  --merge-depth N                      merge queue entries (8)\n"
      "  --credits N                          credits and bank queue entries (6)\n"
      "  --credit-delay N                     edges from issue to credit reuse (3)\n"
      "  --wb-depth N                         write-back places, at most 4 (2)\n"
      "  --result-depth N                     result places (8)\n"
      "  --place-per-update                   every issue takes a write-back place\n"
      "  --move-by-rank                       skid heads move while their rank fits the free places\n"
      "  --dump-stall                         print the queues where ready first falls\n"
      "  --summary                            print one line of figures\n",
      program);
  std::exit(2);
}

static Config parse(int argc, char **argv) {
  Config config;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage(argv[0]);
      return argv[++i];
    };
    if      (option == "--cycles")        config.cycles       = std::stol(value());
    else if (option == "--lanes")         config.lanes        = std::stoi(value());
    else if (option == "--result-depth")  config.result_depth = std::stoi(value());
    else if (option == "--wb-depth")      config.wb_depth     = std::stoi(value());
    else if (option == "--skid-depth")    config.skid_depth   = std::stoi(value());
    else if (option == "--merge-depth")   config.merge_depth  = std::stoi(value());
    else if (option == "--credits")       config.credits      = config.bank_depth = std::stoi(value());
    else if (option == "--credit-delay")  config.credit_delay = std::stoi(value());
    else if (option == "--workload")      config.workload     = value();
    else if (option == "--seed")          config.seed         = std::stoull(value());
    else if (option == "--place-per-update") config.place_per_update = true;
    else if (option == "--dump-stall")    config.dump_stall   = true;
    else if (option == "--summary")       config.summary      = true;
    else if (option == "--move-by-rank")  config.move_by_rank = true;
    else usage(argv[0]);
  }
  bool known = config.workload == "uniform" || config.workload == "hot" || config.workload == "single" ||
               config.workload == "bank";
  bool sizes = config.lanes >= 1 && config.lanes <= 3 && config.credit_delay >= 1 &&
               config.wb_depth >= 1 && config.wb_depth <= 4;
  if (!known || !sizes) usage(argv[0]);
  return config;
}

static void fail(long cycle, const char *what) {
  std::fprintf(stderr, "queue_sim: model error at cycle %ld: %s\n", cycle, what);
  std::exit(1);
}

// -----------------------------------------------------------------------------
// Model
// -----------------------------------------------------------------------------
class Cluster {
 public:
  explicit Cluster(const Config &config) : cfg(config), random(config.seed) {
    for (int p = 0; p < PIPES; ++p) ready[p] = true;
    for (auto &slice : credit) slice.fill(cfg.credits);
    credit_arrivals.resize(cfg.credit_delay + 1);
    for (auto &slot : credit_arrivals)
      for (auto &slice : slot) slice.fill(0);
    for (auto &buffer : result_valid) buffer.fill(false);
  }

  void run() {
    for (long cycle = 1; cycle <= cfg.cycles; ++cycle) step(cycle);
  }

  void report() const;

 private:
  const Config &cfg;
  std::mt19937_64 random;

  // ports, skids and sequencer
  std::array<bool, PIPES>               offer_valid{};
  std::array<Update, PIPES>             offer{};
  std::array<bool, PIPES>               ready{};
  std::array<std::deque<Update>, PIPES> skid;
  std::array<int, PIPES>                next_seq{};
  std::array<int, PIPES>                outstanding{};
  uint64_t                              next_stamp = 0;

  // merge queues, credits and upd_ register
  std::array<std::deque<Update>, SLICES>                     merge;
  std::array<std::array<int, BANKS>, SLICES>                 credit{};
  std::vector<std::array<std::array<int, BANKS>, SLICES>>    credit_arrivals;
  std::array<std::vector<Update>, SLICES>                    upd;

  // slice side
  std::array<std::vector<Update>, SLICES>                             input;
  std::array<std::array<std::deque<Update>, BANKS>, SLICES>           bank_queue;
  std::array<std::array<std::array<Stage, LANE_STAGES>, 3>, SLICES>   lane{};
  std::array<std::array<WriteBack, BANKS>, SLICES>                    wb;
  std::array<std::array<ResultQueue, PIPES>, SLICES>                  result_queue;
  std::array<std::array<int, 3>, SLICES>                              last_grant{};

  // return crossbar and result buffers
  std::array<int, PIPES>                          pick_next{};
  std::array<std::array<bool, SEQUENCES>, PIPES>  result_valid{};
  std::array<std::array<Update, SEQUENCES>, PIPES> result_entry{};
  std::array<int, PIPES>                          read_seq{};
  std::array<Stage, PIPES>                        read_reg{};
  std::array<Stage, PIPES>                        port_reg{};

  // figures
  long     now             = 0;
  long     accepted        = 0;
  long     delivered       = 0;
  long     first_stall     = 0;
  bool     ready_fell      = false;
  long     stall_cycles    = 0;
  long     latency_sum     = 0;
  long     latency_max     = 0;
  long     latency_min     = 1L << 40;
  Peaks    peak;

  int lane_of(int bank) const { return bank * cfg.lanes / BANKS; }

  void new_offer(int p) {
    uint32_t index = 0;
    if (cfg.workload == "uniform")   index = random() & 0x1fff;
    else if (cfg.workload == "bank") index = random() & 0x1fe0;
    else                             index = 0x0123;
    offer[p].slice = index & 0x3;
    offer[p].bank  = (index >> 2) & 0x7;
    offer[p].row   = index >> 5;
    offer_valid[p] = true;
  }

  void step(long cycle);
  void dump(long cycle) const;
  void slice_edge(int s, std::array<std::array<int, BANKS>, SLICES> &returns);
  void top_send(std::array<std::array<int, BANKS>, SLICES> &credit_now);
};

// -----------------------------------------------------------------------------
// One slice edge
// -----------------------------------------------------------------------------
void Cluster::slice_edge(int s, std::array<std::array<int, BANKS>, SLICES> &returns) {
  auto &lanes = lane[s];

  // issue choice from the state before the edge
  std::array<int, 3>  issue_bank;
  std::array<int, 3>  issue_source;
  std::array<bool, 3> issue_alloc{};
  issue_bank.fill(-1);
  issue_source.fill(-1);
  for (int l = 0; l < cfg.lanes; ++l) {
    for (int k = 1; k <= BANKS; ++k) {
      int b = (last_grant[s][l] + k) % BANKS;
      if (lane_of(b) != l) continue;
      const Update *head = nullptr;
      int source = -1;
      if (!bank_queue[s][b].empty()) {
        head = &bank_queue[s][b].front();
      } else {
        for (size_t slot = 0; slot < input[s].size(); ++slot) {
          if (input[s][slot].bank == b) {
            head = &input[s][slot];
            source = static_cast<int>(slot);
            break;
          }
        }
      }
      if (!head) continue;

      // a row with a place or an op in flight shares the place
      const WriteBack &buffer = wb[s][b];
      bool hit = buffer.find(head->row, cfg.wb_depth) >= 0;
      for (const Stage &stage : lanes[l])
        if (stage.valid && stage.update.bank == b && stage.update.row == head->row) hit = true;
      if (cfg.place_per_update) hit = false;
      bool wb_room = hit || buffer.taken(cfg.wb_depth) < cfg.wb_depth;

      // lane l leaves the last l result places to the lower lanes
      const ResultQueue &queue = result_queue[s][head->pipe];
      int used = static_cast<int>(queue.entries.size()) + queue.reserved;
      bool result_room = used + l < cfg.result_depth;
      if (!wb_room || !result_room) continue;

      issue_bank[l] = b;
      issue_source[l] = source;
      issue_alloc[l] = !hit;
      break;
    }
    if (issue_bank[l] >= 0) last_grant[s][l] = issue_bank[l];
  }

  // drain choice
  std::array<int, BANKS> drain_place;
  drain_place.fill(-1);
  for (int b = 0; b < BANKS; ++b) {
    int l = lane_of(b);
    if (issue_bank[l] == b) continue;
    for (int k = 0; k < cfg.wb_depth && drain_place[b] < 0; ++k) {
      int row = wb[s][b].place[k];
      if (row < 0) continue;
      bool pinned = false;
      for (const Stage &stage : lanes[l])
        if (stage.valid && stage.update.bank == b && stage.update.row == row) pinned = true;
      if (!pinned) drain_place[b] = k;
    }
  }

  // landing in the write-back buffer and result queue
  for (int l = 0; l < cfg.lanes; ++l) {
    Stage &last = lanes[l][LANE_STAGES - 1];
    if (!last.valid) continue;
    const Update &u = last.update;
    WriteBack &buffer = wb[s][u.bank];
    int hit = buffer.find(u.row, cfg.wb_depth);
    if (hit >= 0 && drain_place[u.bank] == hit) fail(now, "result landed on a draining place");
    if (u.wb_place) buffer.reserved--;
    if (hit < 0) {
      if (!u.wb_place) fail(now, "coalescing result found no place for its row");
      int free_place = buffer.find(-1, cfg.wb_depth);
      if (free_place < 0) fail(now, "allocating result found no free place");
      buffer.place[free_place] = u.row;
    }
    ResultQueue &queue = result_queue[s][u.pipe];
    queue.reserved--;
    queue.entries.push_back(u);
    last.valid = false;
  }

  // drains
  for (int b = 0; b < BANKS; ++b)
    if (drain_place[b] >= 0) wb[s][b].place[drain_place[b]] = -1;

  // lane stages advance and issue
  for (int l = 0; l < cfg.lanes; ++l) {
    for (int k = LANE_STAGES - 1; k > 0; --k) lanes[l][k] = lanes[l][k - 1];
    lanes[l][0].valid = false;
    int b = issue_bank[l];
    if (b < 0) continue;
    Update u;
    if (issue_source[l] < 0) {
      u = bank_queue[s][b].front();
      bank_queue[s][b].pop_front();
    } else {
      u = input[s][issue_source[l]];
      input[s].erase(input[s].begin() + issue_source[l]);
    }
    u.wb_place = issue_alloc[l];
    if (u.wb_place) wb[s][b].reserved++;
    result_queue[s][u.pipe].reserved++;
    lanes[l][0].valid = true;
    lanes[l][0].update = u;
    returns[s][b]++;
  }

  // input register into bank queues, upd_ into input register
  for (const Update &u : input[s]) {
    bank_queue[s][u.bank].push_back(u);
    if (static_cast<int>(bank_queue[s][u.bank].size()) > cfg.bank_depth) fail(now, "bank queue overflow");
  }
  input[s] = upd[s];
  upd[s].clear();

  // occupancy peaks
  for (int b = 0; b < BANKS; ++b) {
    peak.bank_queue = std::max(peak.bank_queue, static_cast<int>(bank_queue[s][b].size()));
    int used = wb[s][b].taken(cfg.wb_depth);
    if (used > cfg.wb_depth) fail(now, "write-back buffer overflow");
    peak.wb_used = std::max(peak.wb_used, used);
  }
}

// -----------------------------------------------------------------------------
// Skids to merge queues and upd_ registers
// -----------------------------------------------------------------------------
void Cluster::top_send(std::array<std::array<int, BANKS>, SLICES> &credit_now) {
  std::array<bool, PIPES> leaves{};

  for (int s = 0; s < SLICES; ++s) {
    // skid heads that are the oldest updates of this slice, in acceptance order
    std::vector<std::pair<uint64_t, int>> waiting;
    for (int p = 0; p < PIPES; ++p)
      for (size_t k = 0; k < skid[p].size(); ++k)
        if (skid[p][k].slice == s) waiting.push_back({skid[p][k].stamp, static_cast<int>(k == 0 ? p : -1)});
    std::sort(waiting.begin(), waiting.end());
    std::vector<int> eligible;
    for (auto &item : waiting) {
      if (item.second < 0) break;
      eligible.push_back(item.second);
    }

    // all eligible heads move, while a place per pipeline is free before the edge
    int free_places = cfg.merge_depth - static_cast<int>(merge[s].size());
    int movers = free_places >= cfg.merge_writes ? static_cast<int>(eligible.size()) : 0;
    if (cfg.move_by_rank) movers = std::min(static_cast<int>(eligible.size()), free_places);

    // up to two sends in order, each with a credit, merge queue first
    std::vector<Update> candidates(merge[s].begin(), merge[s].end());
    for (int k = 0; k < movers; ++k) candidates.push_back(skid[eligible[k]].front());
    int sends = 0;
    while (sends < cfg.merge_reads && sends < static_cast<int>(candidates.size())) {
      const Update &next = candidates[sends];
      if (credit_now[s][next.bank] == 0) break;
      credit_now[s][next.bank]--;
      upd[s].push_back(next);
      sends++;
    }
    for (int k = 0; k < movers; ++k) leaves[eligible[k]] = true;
    merge[s].assign(candidates.begin() + sends, candidates.end());
    if (static_cast<int>(merge[s].size()) > cfg.merge_depth) fail(now, "merge queue overflow");
    peak.merge = std::max(peak.merge, static_cast<int>(merge[s].size()));
  }

  for (int p = 0; p < PIPES; ++p)
    if (leaves[p]) skid[p].pop_front();
}

// -----------------------------------------------------------------------------
// One clock edge
// -----------------------------------------------------------------------------
void Cluster::step(long cycle) {
  now = cycle;
  // result port register (edge 9); an update counts until the edge after it
  for (int p = 0; p < PIPES; ++p) {
    if (port_reg[p].valid) outstanding[p]--;
    port_reg[p] = read_reg[p];
    if (!port_reg[p].valid) continue;
    long latency = cycle - port_reg[p].update.accept_cycle;
    latency_sum += latency;
    latency_max = std::max(latency_max, latency);
    latency_min = std::min(latency_min, latency);
    delivered++;
  }

  // result buffer head read (edge 8)
  for (int p = 0; p < PIPES; ++p) {
    read_reg[p].valid = false;
    int seq = read_seq[p];
    if (!result_valid[p][seq]) continue;
    result_valid[p][seq] = false;
    read_reg[p].valid = true;
    read_reg[p].update = result_entry[p][seq];
    read_seq[p] = (seq + 1) % SEQUENCES;
  }

  // return crossbar picks from the heads before this edge (edge 7)
  std::array<int, PIPES> picked;
  picked.fill(-1);
  for (int p = 0; p < PIPES; ++p) {
    for (int k = 0; k < SLICES; ++k) {
      int s = (pick_next[p] + k) % SLICES;
      if (!result_queue[s][p].entries.empty()) {
        picked[p] = s;
        break;
      }
    }
  }

  // slices (edges 2 to 6); the pop frees its place only after the issue choice
  std::array<std::array<int, BANKS>, SLICES> returns{};
  for (int s = 0; s < SLICES; ++s) slice_edge(s, returns);
  for (int p = 0; p < PIPES; ++p) {
    int s = picked[p];
    if (s < 0) continue;
    Update u = result_queue[s][p].entries.front();
    result_queue[s][p].entries.pop_front();
    if (result_valid[p][u.seq]) fail(cycle, "result buffer entry written twice");
    result_valid[p][u.seq] = true;
    result_entry[p][u.seq] = u;
    pick_next[p] = (s + 1) % SLICES;
  }
  for (int s = 0; s < SLICES; ++s)
    for (int p = 0; p < PIPES; ++p) {
      const ResultQueue &queue = result_queue[s][p];
      int held = static_cast<int>(queue.entries.size());
      if (held + queue.reserved > cfg.result_depth) fail(cycle, "result queue overflow");
      peak.result_held = std::max(peak.result_held, held);
      peak.result_used = std::max(peak.result_used, held + queue.reserved);
    }

  // credit returns
  auto &arriving = credit_arrivals[cycle % credit_arrivals.size()];
  std::array<std::array<int, BANKS>, SLICES> credit_now = credit;
  top_send(credit_now);
  credit = credit_now;
  for (int s = 0; s < SLICES; ++s)
    for (int b = 0; b < BANKS; ++b) {
      credit[s][b] += arriving[s][b];
      arriving[s][b] = 0;
      peak.credit_low = std::min(peak.credit_low, credit[s][b]);
    }
  auto &later = credit_arrivals[(cycle + cfg.credit_delay - 1) % credit_arrivals.size()];
  for (int s = 0; s < SLICES; ++s)
    for (int b = 0; b < BANKS; ++b) later[s][b] += returns[s][b];

  // request ports (edge 0)
  bool stalled = false;
  for (int p = 0; p < PIPES; ++p) {
    bool offered = offer_valid[p];
    if (cfg.workload == "single") offered = offered && p == 0;
    if (!offered) continue;
    if (!ready[p]) {
      stalled = true;
      continue;
    }
    Update u = offer[p];
    u.stamp = next_stamp++;
    u.accept_cycle = cycle;
    u.pipe = p;
    u.seq = next_seq[p];
    next_seq[p] = (next_seq[p] + 1) % SEQUENCES;
    outstanding[p]++;
    skid[p].push_back(u);
    accepted++;
    offer_valid[p] = false;
  }
  if (stalled) {
    stall_cycles++;
    if (first_stall == 0) first_stall = cycle;
  }

  // registered ready and next offers
  for (int p = 0; p < PIPES; ++p) {
    if (static_cast<int>(skid[p].size()) > cfg.skid_depth) fail(cycle, "skid overflow");
    if (outstanding[p] > cfg.outstanding) fail(cycle, "more than 64 outstanding");
    ready[p] = static_cast<int>(skid[p].size()) < cfg.skid_depth && outstanding[p] < cfg.outstanding;
    if (!ready[p] && !ready_fell && cfg.workload == "uniform") {
      ready_fell = true;
      if (cfg.dump_stall) dump(cycle);
    }
    peak.skid = std::max(peak.skid, static_cast<int>(skid[p].size()));
    peak.outstanding = std::max(peak.outstanding, outstanding[p]);
    bool refill = cfg.workload != "single" || cycle % 64 == 1;
    if (!offer_valid[p] && refill) new_offer(p);
  }
}

// -----------------------------------------------------------------------------
// State at the first stall
// -----------------------------------------------------------------------------
void Cluster::dump(long cycle) const {
  std::printf("state after edge %ld\n", cycle);
  for (int p = 0; p < PIPES; ++p) {
    std::printf("  pipe %d  ready %d  skid %zu  outstanding %2d  skid slices", p, ready[p] ? 1 : 0,
                skid[p].size(), outstanding[p]);
    for (const Update &u : skid[p]) std::printf(" %d", u.slice);
    std::printf("\n");
  }
  for (int s = 0; s < SLICES; ++s) {
    std::printf("  slice %d  merge %zu  credits", s, merge[s].size());
    for (int b = 0; b < BANKS; ++b) std::printf(" %d", credit[s][b]);
    std::printf("  bank queues");
    for (int b = 0; b < BANKS; ++b) std::printf(" %zu", bank_queue[s][b].size());
    std::printf("  results used");
    for (int p = 0; p < PIPES; ++p)
      std::printf(" %zu+%d", result_queue[s][p].entries.size(), result_queue[s][p].reserved);
    std::printf("\n");
  }
}

// -----------------------------------------------------------------------------
// Report
// -----------------------------------------------------------------------------
void Cluster::report() const {
  double rate = static_cast<double>(accepted) / static_cast<double>(cfg.cycles);
  if (cfg.summary) {
    std::printf("%-8s cycles %-8ld  lanes %d  credits %-2d  merge %-2d  wb %d  results %d  seed %-3llu  "
                "rate %.5f  first stall %-7s  latency %.1f/%ld  outstanding %d",
                cfg.workload.c_str(), cfg.cycles, cfg.lanes, cfg.credits, cfg.merge_depth, cfg.wb_depth,
                cfg.result_depth, static_cast<unsigned long long>(cfg.seed), rate,
                first_stall ? std::to_string(first_stall).c_str() : "none",
                delivered ? static_cast<double>(latency_sum) / static_cast<double>(delivered) : 0.0,
                latency_max, peak.outstanding);
    if (cfg.move_by_rank) std::printf("  (moves by rank)");
    std::printf("\n");
    return;
  }
  std::printf("workload            %s\n", cfg.workload.c_str());
  std::printf("cycles              %ld\n", cfg.cycles);
  std::printf("lanes               %d\n", cfg.lanes);
  std::printf("result places       %d\n", cfg.result_depth);
  std::printf("write-back places   %d (%s)\n", cfg.wb_depth, cfg.place_per_update ? "one per update" : "shared by row");
  std::printf("seed                %llu\n", static_cast<unsigned long long>(cfg.seed));
  std::printf("accepted            %ld\n", accepted);
  std::printf("delivered           %ld\n", delivered);
  std::printf("rate                %.5f per clock\n", rate);
  std::printf("results             %.5f per clock\n", static_cast<double>(delivered) / static_cast<double>(cfg.cycles));
  std::printf("stall cycles        %ld\n", stall_cycles);
  if (first_stall) std::printf("first stall         %ld\n", first_stall);
  else             std::printf("first stall         none\n");
  if (delivered)
    std::printf("latency             min %ld  mean %.2f  max %ld\n", latency_min,
                static_cast<double>(latency_sum) / static_cast<double>(delivered), latency_max);
  std::printf("peak skid           %d of %d\n", peak.skid, cfg.skid_depth);
  std::printf("peak merge queue    %d of %d\n", peak.merge, cfg.merge_depth);
  std::printf("lowest credit       %d of %d\n", peak.credit_low, cfg.credits);
  std::printf("peak bank queue     %d of %d\n", peak.bank_queue, cfg.bank_depth);
  std::printf("peak write-back     %d of %d (entries and places)\n", peak.wb_used, cfg.wb_depth);
  std::printf("peak result queue   %d of %d (entries), %d with places\n", peak.result_held,
              cfg.result_depth, peak.result_used);
  std::printf("peak outstanding    %d of %d\n", peak.outstanding, cfg.outstanding);
}

int main(int argc, char **argv) {
  Config config = parse(argc, argv);
  Cluster cluster(config);
  cluster.run();
  cluster.report();
  return 0;
}
