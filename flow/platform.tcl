set source [lindex $argv 0]
set target [lindex $argv 1]
set withdrawn fakeram_256x128

# COPY
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# REMOVE THE WITHDRAWN SHAPE
proc walk {folder} {
    set files {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file type $path] eq "directory"} {
            lappend files {*}[walk $path]
        } else {
            lappend files $path
        }
    }
    return $files
}

foreach path [walk $target] {
    if {[string match "*$withdrawn*" [file tail $path]]} {
        file delete $path
    }
}

# Lists name the shape on a line of their own, so those lines go. Any other
# file that still names it stops the copy, because its views would disagree.
foreach path [walk $target] {
    if {[file type $path] eq "link" || [regexp {\.(gz|gds|lyp)$} $path]} {
        continue
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string first $withdrawn $text] < 0} {
        continue
    }
    if {![regexp {\.(mk|cfg|txt|list)$} $path]} {
        puts stderr "platform: $path names $withdrawn and is not a list"
        exit 1
    }
    set kept {}
    foreach line [split $text "\n"] {
        if {[string first $withdrawn $line] < 0} {
            lappend kept $line
        }
    }
    set channel [open $path w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "platform: dropped $withdrawn from [file tail $path]"
}

puts "platform: $target"
