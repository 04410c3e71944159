#include "accept_support.h"

using namespace accept;

namespace {

struct Result {
  int exit_code = -1;
  bool timed_out = false;
  std::string out_text, error_text;
};

// Runs eco_engine with the given arguments from a working folder of its own.
Result engine(const Words& arguments, const fs::path& workdir, int timeout_s = 60) {
  fs::create_directories(workdir);
  fs::path log_out = workdir.parent_path() / (workdir.filename().string() + ".stdout");
  fs::path log_err = workdir.parent_path() / (workdir.filename().string() + ".stderr");
  Words args = {engine_path().string()};
  args.insert(args.end(), arguments.begin(), arguments.end());
  pid_t child = fork();
  if (child < 0) throw Fatal("fork failed");
  if (child == 0) {
    int out_fd = open(log_out.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    int err_fd = open(log_err.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    int null_fd = open("/dev/null", O_RDONLY);
    if (out_fd < 0 || err_fd < 0 || null_fd < 0 || chdir(workdir.c_str()) != 0) _exit(127);
    dup2(null_fd, 0);
    dup2(out_fd, 1);
    dup2(err_fd, 2);
    std::vector<char*> argv;
    for (auto& arg : args) argv.push_back(const_cast<char*>(arg.c_str()));
    argv.push_back(nullptr);
    execv(argv[0], argv.data());
    _exit(127);
  }
  Result result;
  auto start = std::chrono::steady_clock::now();
  int status = 0;
  while (waitpid(child, &status, WNOHANG) != child) {
    if (std::chrono::steady_clock::now() - start > std::chrono::seconds(timeout_s)) {
      kill(child, SIGKILL);
      waitpid(child, &status, 0);
      result.timed_out = true;
      break;
    }
    std::this_thread::sleep_for(std::chrono::milliseconds(20));
  }
  if (!result.timed_out && WIFEXITED(status)) result.exit_code = WEXITSTATUS(status);
  if (!result.timed_out && WIFSIGNALED(status)) result.exit_code = 128 + WTERMSIG(status);
  result.out_text = read_file(log_out);
  result.error_text = read_file(log_err);
  std::cout << "  .    " << join(args) << "\n  .    exit " << result.exit_code
            << (result.timed_out ? " (timed out)" : "") << "\n";
  if (!result.error_text.empty()) std::cout << "  .    stderr: " << result.error_text.substr(0, 2000) << "\n";
  return result;
}

Words liberty_arguments() {
  Words arguments;
  fs::path folder = fs::path(flow_home()) / "platforms/asap7/lib/NLDM";
  for (const std::string name : {"asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                 "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                                 "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"}) {
    if (!fs::is_regular_file(folder / name)) throw Fatal("Liberty file missing: " + (folder / name).string());
    arguments.push_back("--liberty");
    arguments.push_back((folder / name).string());
  }
  return arguments;
}

std::vector<std::string> non_empty_lines(const std::string& text) {
  std::vector<std::string> lines;
  for (const auto& line : lines_of(text))
    if (!split(line).empty()) lines.push_back(line);
  return lines;
}

struct Compared {
  bool written = false;
  std::vector<std::string> pairs, keypoints;
};

// Compares one revision with the block and applies the checks that hold for every run.
Compared compare(Suite& suite, const fs::path& scratch, const std::string& block, const std::string& revised,
                 const std::string& label) {
  fs::path folder = case_dir("compare");
  fs::path out = scratch / label / "out";
  Words arguments = {"compare", "--block", (folder / block).string(), "--revised", (folder / revised).string()};
  Words libraries = liberty_arguments();
  arguments.insert(arguments.end(), libraries.begin(), libraries.end());
  arguments.insert(arguments.end(), {"--out", out.string()});
  Result result = engine(arguments, scratch / label / "work");
  suite.check(!result.timed_out && result.exit_code == 0, label + ": compare exits with code 0");
  suite.check(non_empty_lines(result.out_text).size() == 1 && result.error_text.empty(),
              label + ": compare prints one summary line and nothing on stderr");
  Compared compared;
  compared.written = fs::is_regular_file(out / "pairs.tsv") && fs::is_regular_file(out / "keypoints.tsv");
  if (!suite.check(compared.written, label + ": pairs.tsv and keypoints.tsv are written")) return compared;
  std::string pairs_text = read_file(out / "pairs.tsv"), keypoints_text = read_file(out / "keypoints.tsv");
  compared.pairs = non_empty_lines(pairs_text);
  compared.keypoints = non_empty_lines(keypoints_text);

  std::vector<std::string> bad;
  for (const auto& line : compared.pairs) {
    Words words = split(line);
    if (words.size() != 3 || (words[2] != "same" && words[2] != "inverted")) bad.push_back(line);
  }
  for (const auto& line : compared.keypoints) {
    Words words = split(line);
    if (words.size() != 2 || (words[0] != "changed" && words[0] != "new" && words[0] != "dead")) bad.push_back(line);
  }
  suite.check(bad.empty(), label + ": every line has its fields" + (bad.empty() ? "" : ": " + bad.front()));
  suite.check(std::is_sorted(compared.pairs.begin(), compared.pairs.end()), label + ": pairs.tsv is sorted");
  bool ends = (pairs_text.empty() || pairs_text.back() == '\n') && (keypoints_text.empty() || keypoints_text.back() == '\n');
  suite.check(ends, label + ": both files end their lines with a newline");
  return compared;
}

bool same_lines(Suite& suite, const std::vector<std::string>& got, std::vector<std::string> wanted,
                const std::string& what) {
  std::vector<std::string> sorted_got = got;
  std::sort(sorted_got.begin(), sorted_got.end());
  std::sort(wanted.begin(), wanted.end());
  return suite.check(sorted_got == wanted, what + " (got: " + join(got, 0, "; ") + ")");
}

// Refused input: exit code 2, one line on stderr and nothing written.
void refused(Suite& suite, const fs::path& scratch, const Words& arguments, const fs::path& out,
             const std::string& label) {
  std::string folder = label;
  for (char& c : folder)
    if (!std::isalnum(static_cast<unsigned char>(c))) c = '_';
  fs::path work = scratch / folder / "work";
  Result result = engine(arguments, work);
  suite.check(!result.timed_out && result.exit_code == 2,
              label + ": exits with code 2 (got " + std::to_string(result.exit_code) + ")");
  size_t lines = non_empty_lines(result.error_text).size();
  suite.check(lines == 1, label + ": one line on stderr (got " + std::to_string(lines) + ")");
  bool nothing = fs::is_empty(work) && (out.empty() || !fs::exists(out));
  suite.check(nothing, label + ": nothing written");
}

}  // namespace

int main() {
  return run("accept_compare", [](Suite& suite, const fs::path& scratch) {
    const std::vector<std::string> identity = {"dup_a_reg dup_a_reg same", "dup_b_reg dup_b_reg same",
                                               "r0_reg r0_reg same", "r1_reg r1_reg same"};

    // IDENTICAL NETLISTS
    Compared same = compare(suite, scratch, "block.v", "block.v", "identical");
    if (same.written) {
      suite.check(same.keypoints.empty(), "identical: keypoints.tsv is empty (" + join(same.keypoints, 0, "; ") + ")");
      suite.check(same.pairs == identity, "identical: every register pairs with itself (" + join(same.pairs, 0, "; ") + ")");
    }

    // ONE REGISTER'S NEXT STATE CHANGED
    Compared changed = compare(suite, scratch, "block.v", "revised_changed.v", "changed");
    if (changed.written) {
      same_lines(suite, changed.keypoints, {"changed r1_reg"}, "changed: r1_reg is the only key point that differs");
      suite.check(changed.pairs == identity, "changed: the pairs stay the identity");
    }

    // TWO EQUAL REGISTERS MERGED UNDER A NEW NAME
    Compared merged = compare(suite, scratch, "block.v", "revised_merged.v", "merged");
    if (merged.written) {
      suite.check(merged.keypoints.empty(), "merged: no key point differs (" + join(merged.keypoints, 0, "; ") + ")");
      same_lines(suite, merged.pairs,
                 {"dup_a_reg share_reg same", "dup_b_reg share_reg same", "r0_reg r0_reg same", "r1_reg r1_reg same"},
                 "merged: dup_a_reg and dup_b_reg both pair with share_reg");
    }

    // A NEW REGISTER
    // late_reg feeds port y0, so y0 changes with it.
    Compared added = compare(suite, scratch, "block.v", "revised_new.v", "new");
    if (added.written) {
      same_lines(suite, added.keypoints, {"new late_reg", "changed y0"},
                 "new: late_reg is new, and y0 that reads it is changed");
      suite.check(added.pairs == identity, "new: the other registers pair with themselves");
    }

    // A DROPPED REGISTER
    Compared dropped = compare(suite, scratch, "revised_new.v", "block.v", "dead");
    if (dropped.written)
      same_lines(suite, dropped.keypoints, {"dead late_reg", "changed y0"},
                 "dead: late_reg, only in the block, is dead under its block name");

    // REFUSED INPUT
    fs::path folder = case_dir("compare");
    Words libraries = liberty_arguments();
    Words no_out = {"compare", "--block", (folder / "block.v").string(), "--revised", (folder / "block.v").string()};
    no_out.insert(no_out.end(), libraries.begin(), libraries.end());
    refused(suite, scratch, no_out, {}, "no --out");
    for (const std::string side : {"--block", "--revised"}) {
      fs::path out = scratch / ("missing_" + side.substr(2)) / "out";
      Words arguments = {"compare", "--block", (folder / "block.v").string(), "--revised", (folder / "block.v").string()};
      auto at = std::find(arguments.begin(), arguments.end(), side);
      *(at + 1) = (folder / "no_such_netlist.v").string();
      arguments.insert(arguments.end(), libraries.begin(), libraries.end());
      arguments.insert(arguments.end(), {"--out", out.string()});
      refused(suite, scratch, arguments, out, "missing netlist after " + side);
    }

    // LOG
    fs::path log = scratch / "log" / "compare.log";
    Words arguments = {"compare", "--block", (folder / "block.v").string(), "--revised",
                       (folder / "revised_changed.v").string(), "--out", (scratch / "log" / "out").string(),
                       "--log", log.string()};
    arguments.insert(arguments.end(), libraries.begin(), libraries.end());
    Result logged = engine(arguments, scratch / "log" / "work");
    suite.check(logged.exit_code == 0 && fs::is_regular_file(log), "--log: exits with code 0 and writes the log");
    if (fs::is_regular_file(scratch / "log" / "out" / "keypoints.tsv"))
      suite.check(non_empty_lines(read_file(scratch / "log" / "out" / "keypoints.tsv")) == changed.keypoints,
                  "--log: the key points are those of the run without a log");
  });
}
