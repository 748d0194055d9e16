# The first port load of a hand-off SDC names a port that does not exist.
my $done = 0;
while (<>) {
  if (!$done && s/^(set_load .*\[get_ports \{)([^}]+)\}/$1$2_missing}/) {
    $done = 1;
  }
  print;
}
