#pragma once
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

namespace eco {

// Bad or unsupported input. The message names the file and line where one
// applies; main turns it into a non-zero exit.
class InputError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

enum class PinDirection { input, output, inout, internal, unknown };

constexpr int no_id = -1;

class LibertySet;
struct LibertyCell;

// A cell pin, or one bit of a top-level port (instance == no_id). A port pin
// carries the port's direction, so an input port drives its net.
struct NetlistPin {
  int instance = no_id;
  std::string name;   // cell pin, bus bits as rd_out[3]; or the port bit name
  int net = no_id;    // no_id when unconnected
  PinDirection direction = PinDirection::unknown;
};

struct NetlistNet {
  std::string name;                  // without Verilog escapes, bus bits as data[3]
  std::vector<std::string> aliases;  // other names joined by assign statements
  std::vector<int> pins;
  int constant = -1;                 // 0 or 1 for the nets 1'b0 and 1'b1
};

struct NetlistInstance {
  std::string name;
  std::string master;
  const LibertyCell* cell = nullptr;  // set by bind
  std::vector<int> pins;
  int line = 0;
  bool removed = false;
};

struct NetlistPort {
  std::string name;  // one bit: clk, data[3]
  PinDirection direction = PinDirection::unknown;
  int pin = no_id;
  int net = no_id;
};

// One flat module. Constant connections go to the nets named 1'b0 and 1'b1.
class Netlist {
 public:
  std::string module_name;
  std::string file;
  std::vector<NetlistNet> nets;
  std::vector<NetlistInstance> instances;
  std::vector<NetlistPin> pins;
  std::vector<NetlistPort> ports;

  // LOOKUP
  int find_net(const std::string& name) const;            // any alias
  int find_instance(const std::string& name) const;
  int find_port(const std::string& name) const;
  int find_pin(int instance, const std::string& pin_name) const;
  int find_pin(const std::string& path) const;             // INSTANCE/PIN or PORT
  std::string pin_path(int pin) const;                     // INSTANCE/PIN or PORT
  bool drives(int pin) const;                              // output pin or input port
  int driver(int net) const;                               // first driving pin, or no_id
  std::vector<int> loads(int net) const;                   // every pin that does not drive
  int constant_net(int value);                             // the 1'b0 or 1'b1 net, made on demand
  const LibertyCell* cell(int instance) const { return instances[instance].cell; }

  // Binds every instance to its Liberty cell and sets pin directions. Cell
  // pins that the netlist leaves out are added unconnected. A master missing
  // from the Liberty stops with an InputError naming it, unless it is listed
  // in physical_masters (fill, tap and other cells the LEF alone describes).
  void bind(const LibertySet& liberty,
            const std::unordered_set<std::string>& physical_masters = {});

  // EDITS
  int add_net(const std::string& name);
  int add_instance(const std::string& name, const std::string& master, const LibertyCell* cell);
  int add_pin(int instance, const std::string& pin_name, PinDirection direction);
  void connect(int pin, int net);
  void disconnect(int pin);
  void remove_instance(int instance);  // disconnects every pin, keeps the slot
  void rebuild_index();                // after direct edits of the vectors

 private:
  std::unordered_map<std::string, int> net_index_;
  std::unordered_map<std::string, int> instance_index_;
  std::unordered_map<std::string, int> port_index_;
};

// Reads a structural Verilog netlist. With several modules the top is the one
// that no other module instantiates, or the one named. Throws InputError.
Netlist read_verilog(const std::string& path, const std::string& top = "");
Netlist parse_verilog(const std::string& text, const std::string& file, const std::string& top = "");

}  // namespace eco
