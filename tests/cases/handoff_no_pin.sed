/^    pin("msg_victim") {$/,/^    }$/d
