#!/usr/bin/perl
# Ties the clock pin of the victim SRAM to 0, as if the tree had left it out.
use strict;
use warnings;

local $/;
my $netlist = <STDIN>;

$netlist =~ /^\s*fakeram7_64x256\s/mg or die "no fakeram7_64x256 instance found\n";
my $start = pos($netlist);
my $end = index($netlist, ';', $start);
my $instance = substr($netlist, $start, $end - $start);
$instance =~ s/\.clk\(\s*[^()]*\)/.clk(1'b0)/ or die "the fakeram7_64x256 instance has no clock pin\n";
substr($netlist, $start, $end - $start) = $instance;
print $netlist;
