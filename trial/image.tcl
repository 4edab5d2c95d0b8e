set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(IMAGE_LEF)
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set listing [open $::env(IMAGE_LISTING) w]

proc put_box {kind box} {
    set edges [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [ord::dbu_to_microns $edge]
    }]
    puts $::listing [join [list $kind {*}$edges] \t]
}

put_box die [$block getDieArea]

# cells by role
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[regexp {u_cfr\.} $name]} {
        set kind cfr
    } elseif {[regexp {u_dac\.} $name]} {
        set kind dac
    } elseif {[regexp {u_alarm\.} $name]} {
        set kind alarm
    } elseif {[regexp {^u_apb\.} $name]} {
        set kind apb
    } elseif {[regexp {^clkbuf|^clkload} $name]} {
        set kind clock
    } else {
        set kind other
    }
    put_box $kind [$inst getBBox]
}

# bumps
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Pad"} {
                put_box [string tolower $name] $sbox
            }
        }
    }
}
close $listing
