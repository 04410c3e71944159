#include "snapshot_text.h"

#include <charconv>
#include <fstream>
#include <limits>
#include <sstream>

#include "validate.h"

namespace eco {

TextFile::TextFile(const std::string& path) : path_(path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw InputError("cannot read " + path);
  std::ostringstream buffer;
  buffer << in.rdbuf();
  content_ = buffer.str();
}

bool TextFile::next() {
  while (position_ < content_.size()) {
    size_t end = content_.find('\n', position_);
    if (end == std::string::npos) end = content_.size();
    std::string_view line(content_.data() + position_, end - position_);
    position_ = end + 1;
    ++line_;
    if (!line.empty() && line.back() == '\r') line.remove_suffix(1);

    fields_.clear();
    size_t i = 0;
    while (i < line.size()) {
      while (i < line.size() && (line[i] == ' ' || line[i] == '\t')) ++i;
      size_t start = i;
      while (i < line.size() && line[i] != ' ' && line[i] != '\t') ++i;
      if (i > start) fields_.push_back(line.substr(start, i - start));
    }
    if (fields_.empty() || fields_[0][0] == '#') continue;
    return true;
  }
  fields_.clear();
  return false;
}

void TextFile::fail(const std::string& message) const {
  throw InputError(path_ + ":" + std::to_string(line_) + ": " + message);
}

void TextFile::expect_fields(size_t count) const {
  if (fields_.size() != count)
    fail("'" + std::string(fields_[0]) + "' record needs " + std::to_string(count) + " fields, has " +
         std::to_string(fields_.size()));
}

void TextFile::expect_at_least(size_t count) const {
  if (fields_.size() < count)
    fail("'" + std::string(fields_[0]) + "' record needs at least " + std::to_string(count) +
         " fields, has " + std::to_string(fields_.size()));
}

int64_t TextFile::integer(size_t i) const {
  std::string_view field = fields_.at(i);
  int64_t value = 0;
  auto result = std::from_chars(field.data(), field.data() + field.size(), value);
  if (result.ec != std::errc() || result.ptr != field.data() + field.size())
    fail("field " + std::to_string(i + 1) + " '" + std::string(field) + "' is not an integer");
  return value;
}

double TextFile::real(size_t i) const {
  std::string_view field = fields_.at(i);
  double value = 0;
  auto result = std::from_chars(field.data(), field.data() + field.size(), value);
  if (result.ec != std::errc() || result.ptr != field.data() + field.size() || !std::isfinite(value))
    fail("field " + std::to_string(i + 1) + " '" + std::string(field) + "' is not a number");
  return value;
}

double TextFile::real_or_none(size_t i) const {
  if (fields_.at(i) == "-") return std::numeric_limits<double>::quiet_NaN();
  return real(i);
}

}  // namespace eco
